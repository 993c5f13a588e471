source flow/settings.tcl
source flow/common.tcl

read_views
read_db $build/place/$design.odb
read_constraints $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# macro clock pins
# The macros' clock pins lie at the top of the macro row, far from every register. Each bank gets a
# driver at the top of its pin channel and each context macro one beside its pins. The tree builder then
# balances these drivers with the registers, where it would otherwise give the macros a tree of their own.
set root [[$block findBTerm core_clk] getNet]
set drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set group [regsub {\.u_(low|high)\..*$} [plain_name $inst] {}]
    dict lappend drivers $group $inst
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
dict for {group macros} $drivers {
    set xs {}
    set ys {}
    foreach macro $macros {
        lassign [[$macro findITerm clk] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {([tcl::mathfunc::min {*}$ys] / $row_height - 1) * $row_height}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "macro_clock_driver_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach macro $macros {
        [$macro findITerm clk] disconnect
        [$macro findITerm clk] connect $net
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [list [get_cells "macro_clock_driver_$index"] [get_nets "macro_clock_$index"]]
    incr index
}
detailed_placement
global_connect

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_buffers -max_skew $clock_max_skew

detailed_placement
check_placement
global_connect
check_supplies

# timing behind the tree
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
check_endpoints

# insertion and skew at every register and macro clock pin
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_clock_latency -clock $name
    report_clock_skew -clock $name
    set early {}
    set late {}
    foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    puts [format "insertion %-9s %.1f to %.1f ps at %d clock pins, spread %.1f ps" $name \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $late] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins "[plain_name $inst]/clk"]
    puts [format "macro clock %s arrival %.1f ps, slew %.1f ps" [plain_name $inst] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach side {max min} {
        set worst [find_timing_paths -path_group $name -path_delay $side -group_path_count 1]
        set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
        puts [format "clock %-9s %s slack %s ps after the tree" $name [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
}
report_cts

file mkdir $build/cts_trial
write_db $build/cts_trial/$design.odb
write_def $build/cts_trial/$design.def
