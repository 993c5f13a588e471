source flow/settings.tcl
source flow/common.tcl

# Sign-off reads one corner at a time, so does this report.
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
read_corner_views $corner
read_db $build/$stage/$design.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $extraction_rules
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }

# insertion and skew at every register and macro clock pin
foreach clock [all_clocks] {
    set name [get_name $clock]
    set early {}
    set late {}
    set slew 0.0
    foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
        if {[get_property $pin slew_max_rise] > $slew} {
            set slew [get_property $pin slew_max_rise]
            set slowest [get_full_name $pin]
        }
    }
    set first [tcl::mathfunc::min {*}$early]
    set last [tcl::mathfunc::max {*}$late]
    puts [format "insertion %-5s %-9s %.1f to %.1f ps at %d clock pins, spread %.1f ps, slew up to %.1f ps at %s" \
        $corner $name $first $last [llength $late] [expr {$last - $first}] $slew $slowest]
}
report_clock_skew -corner $corner
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins "[plain_name $inst]/clk"]
    puts [format "macro clock %-5s %s arrival %.1f ps, slew %.1f ps" $corner [plain_name $inst] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# lane capture
# Data minus clock is taken at each capture flop from the lane pins, late and early, with the
# input delay removed. Setup and hold slack there give the margin left inside the 520 ps window.
foreach lane {0 1 2 3} {
    set late {}
    set early {}
    set setup {}
    set hold {}
    set insertion {}
    foreach clock_pin [all_registers -clock rx_fclk$lane -rise_clock rx_fclk$lane -clock_pins] {
        lappend insertion [get_property $clock_pin arrival_max_rise]
    }
    foreach flop [get_cells "u_lane\\\[$lane\\\].u_capture.*"] {
        set pins {}
        foreach pin [get_pins -of_objects $flop] { dict set pins [get_property $pin lib_pin_name] $pin }
        if {![dict exists $pins D]} continue
        set clock_pin [dict get $pins CLK]
        set data_pin [dict get $pins D]
        lappend late [expr {[get_property $data_pin arrival_max_rise] - 1832 - [get_property $clock_pin arrival_max_rise]}]
        lappend early [expr {[get_property $data_pin arrival_min_rise] - 520 - [get_property $clock_pin arrival_min_rise]}]
        lappend setup [get_property $data_pin slack_max]
        lappend hold [get_property $data_pin slack_min]
    }
    puts [format "lane %d %-5s insertion %.1f ps max, data minus clock %.1f to %.1f ps late (spread %.1f),\
        %.1f to %.1f ps early (spread %.1f), setup slack %.1f ps, hold slack %.1f ps, %d flops" \
        $lane $corner [tcl::mathfunc::max {*}$insertion] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [spread $late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [spread $early] \
        [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] [llength $late]]
}

report_clock_slack $corner
