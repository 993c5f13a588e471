set_units -time ps -capacitance fF

# shift clocks
# Every clock input is driven at 10 ns while the chains shift.
foreach clock {core_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 ring_clk} {
    create_clock -name $clock -period 10000 [get_ports $clock]
    set_clock_uncertainty -setup 100 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# The scan enable is held high for the whole shift, so every scan flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# The routed shift repair sets ::ideal_scan_inputs, and the scan inputs then get no driver: hold at
# a chain's first flop must not rest on this driver's slew, since the top level may drive the pin
# with a faster cell.
set driven_inputs [all_inputs]
if {[info exists ::ideal_scan_inputs] && $::ideal_scan_inputs} {
    set driven_inputs {}
    foreach port [all_inputs] {
        if {![string match {scan_in*} [get_full_name $port]]} {
            lappend driven_inputs $port
        }
    }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven_inputs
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

# scan ports, each on the clock of its chain
set chain_clocks {rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 ring_clk}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
    set clock [expr {$chain < [llength $chain_clocks] ? [lindex $chain_clocks $chain] : "core_clk"}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -max 3000 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -max 3000 [get_ports "scan_out\[$chain\]"]
}

# functional ports, with their functional budgets
# In shift the lane budgets count from the mean register arrival, as the scan limits take them.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list rx_data$lane\[*\] rx_ctrl$lane\[*\]]]
    set lane_outside [at_mean_arrival rx_fclk$lane]
    set_input_delay {*}$lane_outside -min 520 $lane_inputs
    set_input_delay {*}$lane_outside -max 1832 $lane_inputs
}
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min 0 [get_ports {eg_ready sd_ready}]
set_input_delay {*}$core_outside -max 450 [get_ports {eg_ready sd_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {eg_* sd_*} -filter "direction == output"]
set_output_delay {*}$core_outside -max 450 [get_ports {eg_* sd_*} -filter "direction == output"]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -max 9000 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -max 9000 [get_ports ring_out_*]

# crossings
source constraints/crossings.sdc

# asynchronous inputs
# Resets and the node strap have no clock at the pins. Bound their wires, which reach a reset
# synchronizer or a static compare, and skip hold, which the synchronizer or the static value covers.
set asynchronous_inputs [get_ports {core_rst_n rx_rst*_n ring_rst_n ring_node_id[*]}]
set_max_delay 800 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
