source flow/settings.tcl
source flow/common.tcl

# slack of the changed paths, one corner a session as sign-off reads them: setup at the slow corner,
# hold at the fast one, at each changed register and through each net that the change routed again;
# each figure is the worst over every path group
set corner $::env(SLACK_CORNER)
read_corner_views $corner
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $extraction_rules
set side [expr {$corner eq "slow" ? "max" : "min"}]

proc worst {args} {
    set paths [find_timing_paths -path_delay $::side -corner $::corner -group_path_count 1 -sort_by_slack {*}$args]
    expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}
}

foreach bit [split $::env(SLACK_BITS) ,] {
    set pin [get_pins -of_objects [get_cells "u_regs.cfg_age_prescale\\\[$bit\\\]*"] -filter "lib_pin_name == D"]
    puts [format "bit %2s %s %s slack %s" $bit $corner $side [worst -to $pin]]
}
foreach name [split $::env(SLACK_NETS) ,] {
    puts [format "net %s %s %s slack %s" $name $corner $side [worst -through [get_nets $name]]]
}
report_clock_slack $corner
