source flow/settings.tcl
source flow/common.tcl

# hold slack of every endpoint at the fast corner, in one mode, on one stage's parasitics:
# placement (the clock tree stage's estimate), extraction (the routed repair's) or a SPEF file
set database $::env(HOLD_DB)
set parasitics $::env(HOLD_PARASITICS)
set mode $::env(HOLD_MODE)
set bound [expr {[info exists ::env(HOLD_SLACK_MAX)] ? $::env(HOLD_SLACK_MAX) : 60}]

read_corner_views {fast}
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
set ::clock_tree_built 1
if {$mode eq "scan"} {
    read_constraints constraints/scan.sdc
} else {
    read_constraints $func_sdc
}
source $platform/setRC.tcl

switch $parasitics {
    placement {
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
    }
    extraction { extract_parasitics -for_timing -ext_model_file $extraction_rules }
    default { read_spef $parasitics }
}

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
set out [open $::env(HOLD_OUT) w]
puts $out "endpoint\tslack_ps"
foreach path $paths {
    puts $out "[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
}
close $out
puts "endpoints under $bound ps: [llength $paths]"
