source flow/settings.tcl
source flow/common.tcl

read_corner_views {slow fast}
read_db $build/route/$design.odb
set ::clock_tree_built 1
set ::ideal_scan_inputs 1
read_constraints constraints/scan.sdc
source $platform/setRC.tcl

# shift mode hold
# The functional constraints leave the scan inputs without a hold check, so the shift mode gets a
# hold repair of its own on the routed design, before the fill takes the free sites.
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_clock_slack {slow fast}
source tools/routed_repair.tcl
repair_on_routed_wires 0 $shift_hold_margin $bottom $top $build/route/violations.rpt
puts "antenna violations [check_antennas -report_file $build/route/antennas.rpt]"
count_cells

write_db $build/route/$design.odb
write_def $build/route/$design.def
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_clock_slack {slow fast}
