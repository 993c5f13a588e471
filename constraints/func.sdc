set_units -time ps -capacitance fF

# core clock
# The 1.2 GHz speed grade sets core_clk_period before it reads this file (constraints/func_1200.sdc),
# so that both grades share every other line.
if {![info exists core_clk_period]} { set core_clk_period 1000 }
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane clocks
foreach lane {0 1 2 3} {
    create_clock -name rx_fclk$lane -period 2352 [get_ports rx_fclk$lane]
    set_clock_uncertainty -setup 70 [get_clocks rx_fclk$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_fclk$lane]
}

# ring clock
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# every macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# lane inputs, against the lane clock at its pin
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list rx_data$lane\[*\] rx_ctrl$lane\[*\]]]
    set_input_delay -clock rx_fclk$lane -min 520 $lane_inputs
    set_input_delay -clock rx_fclk$lane -max 1832 $lane_inputs
}

# egress and descriptor ports
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min 0 [get_ports {eg_ready sd_ready}]
set_input_delay {*}$core_outside -max 450 [get_ports {eg_ready sd_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {eg_* sd_*} -filter "direction == output"]
set_output_delay {*}$core_outside -max 450 [get_ports {eg_* sd_*} -filter "direction == output"]

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -max 9000 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -max 9000 [get_ports ring_out_*]

# crossings
source constraints/crossings.sdc

# asynchronous inputs
# Resets, the node strap and the scan ports have no clock at the pins in this mode. Bound their wires,
# since each reaches a reset synchronizer, a static compare or the scan muxes, and skip hold, which the
# synchronizer or the static value covers.
set asynchronous_inputs [get_ports {core_rst_n rx_rst*_n ring_rst_n ring_node_id[*] scan_en scan_in[*]}]
set_max_delay 800 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# scan outputs
# The chains end on functional registers whose values nobody reads at the scan outputs in this mode.
# Bound the wires to the pins as for the inputs, and skip hold there.
set_max_delay 800 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
