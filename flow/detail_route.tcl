source flow/settings.tcl
source flow/common.tcl

read_corner_views {slow fast}
read_db $build/groute/$design.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform/setRC.tcl
file mkdir $build/route

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/route/violations.rpt -verbose 1
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_clock_slack {slow fast}

# repair on extracted wires
# Routed wires leave some FF hold paths under the margin that the global route estimate met, so hold
# is repaired once more on extracted parasitics, with the router mending its own wires.
source tools/routed_repair.tcl
repair_on_routed_wires $setup_margin $hold_margin_route $bottom $top $build/route/violations.rpt
puts "antenna violations [check_antennas -report_file $build/route/antennas.rpt]"
count_cells
report_design_area

# Extraction drops the router's patches, so the database is written first.
write_db $build/route/$design.odb
write_def $build/route/$design.def
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_clock_slack {slow fast}
