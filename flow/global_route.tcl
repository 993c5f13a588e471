source flow/settings.tcl
source flow/common.tcl

read_corner_views {slow fast}
read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
file mkdir $build/groute

# layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router accepts a small overflow, so the congestion reports list every gcell left over capacity.
global_route -congestion_iterations 100 -congestion_report_file $build/groute/congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack {slow fast}

# repair on routed estimates
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin_groute
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute/congestion_repair.rpt
check_placement
global_connect
check_supplies

estimate_parasitics -global_routing
report_clock_slack {slow fast}
foreach corner {slow fast} {
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
}
puts "antenna violations [check_antennas]"
count_cells
report_design_area

write_db $build/groute/$design.odb
write_def $build/groute/$design.def
