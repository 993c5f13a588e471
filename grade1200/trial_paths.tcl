source flow/settings.tcl
source flow/common.tcl

# One corner a session, as sign-off reads them.
set corner $::env(TRIAL_CORNER)
read_corner_views $corner
read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

proc worst {label args} {
    global side corner check
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 {*}$args]
    if {![llength $paths]} { error "no path for $label" }
    set path [lindex $paths 0]
    puts [format "worst %-5s %-34s %7.1f ps  %s -> %s" $check $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# worst path of each group of the budgets
set macros [get_cells -hierarchical *u_macro]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set port_outputs [get_ports {eg_* sd_*} -filter "direction == output"]
worst "core_clk, any" -path_group core_clk
worst "eg_ and sd_ outputs" -to $port_outputs
worst "eg_ready and sd_ready" -from [get_ports {eg_ready sd_ready}]
worst "into the macros" -to $macro_inputs
worst "out of the macros" -from $macros
worst "walker offset update" -to [get_pins -hierarchical {u_walker.prb_size*/D u_walker.section_start*/D}]
worst "walker window" -to [get_pins -hierarchical u_walker.u_window.*/D]
worst "clock gate enables" -to [get_pins -hierarchical *u_cell/ENA]

# The crossings have no hold check.
if {$side eq "max"} {
    worst "lane FIFO words into the merge" -from [get_cells -hierarchical {u_lane*.u_fifo.entry*.entry_word*}]
    worst "crossings into synchronizers" -to [get_pins -hierarchical {*_sync.stage1*/D}]
}

# endpoints of the core clock by slack (the timer works in ps here, as the constraints set)
set paths [find_timing_paths -path_group core_clk -path_delay $side -corner $corner -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 100]
set bins {0 0 0 0 0}
set modules [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set bin [expr {$slack < 0 ? 0 : $slack < 25 ? 1 : $slack < 50 ? 2 : $slack < 75 ? 3 : 4}]
    lset bins $bin [expr {[lindex $bins $bin] + 1}]
    if {$slack < 50} {
        set module [lindex [split [get_full_name [get_property $path endpoint]] .] 0]
        dict incr modules [regsub {\[[0-9]+\]$} $module {}]
    }
}
puts [format "core_clk %s endpoints under 0 / 25 / 50 / 75 / 100 ps: %s" $check [join $bins " / "]]
puts "core_clk $check endpoints under 50 ps by module: [lsort -stride 2 -index 1 -integer -decreasing $modules]"

report_checks -path_delay $side -corner $corner -group_path_count 1 -path_group core_clk \
    -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay $side -corner $corner -group_path_count 1 \
    -to [get_pins -hierarchical {u_walker.prb_size*/D u_walker.section_start*/D}] -format full_clock_expanded
