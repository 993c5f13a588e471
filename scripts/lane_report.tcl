source flow/settings.tcl
source flow/common.tcl
source scripts/timing_views.tcl

set corner $::env(LANE_CORNER)
set label [corner_label $corner]
set parasitics [read_timing_views $corner $::env(LANE_DB) $func_sdc]
puts "lane report at $label on $::env(LANE_DB), parasitics $parasitics"

# capture window at the pins
set lane_period 2352.0
set window 520.0
set setup_uncertainty 70.0
set hold_uncertainty 8.0
set spread_bar 60.0
set insertion_bar 150.0

proc picoseconds {seconds} { expr {$seconds * 1e12} }
proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }

proc worst_path {pin side} {
    set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} { return "" }
    lindex $ends 0
}

set failed_lanes {}
foreach lane {0 1 2 3} {
    set faults {}
    set rows {}
    set setup_side {}
    set hold_side {}
    set setup_margins {}
    set hold_margins {}

    # capture flops
    set flops [get_cells "u_lane\\\[$lane\\\].u_capture.*"]
    foreach flop $flops {
        set pins {}
        foreach pin [get_pins -of_objects $flop] { dict set pins [get_property $pin lib_pin_name] $pin }
        if {![dict exists $pins D] || ![dict exists $pins CLK]} continue
        set name [string map [list "u_lane\[$lane\].u_capture." ""] [get_full_name $flop]]
        set data_pin [dict get $pins D]
        set setup_end [worst_path $data_pin max]
        set hold_end [worst_path $data_pin min]
        if {$setup_end eq "" || $hold_end eq ""} {
            lappend faults "$name has no timed path to D"
            continue
        }
        set port [get_full_name [get_property $setup_end startpoint]]
        set hold_port [get_full_name [get_property $hold_end startpoint]]
        if {![regexp "^rx_(data|ctrl)$lane\\\[\[0-9\]+\\\]\$" $port] || $hold_port ne $port} {
            lappend faults "$name is reached from $port and $hold_port, not from one lane $lane pin"
            continue
        }

        # Delays are taken from the pins, so the input delays that place the window are removed.
        set data_late [expr {[picoseconds [$setup_end data_arrival_time]] - ($lane_period - $window)}]
        set data_early [expr {[picoseconds [$hold_end data_arrival_time]] - $window}]

        # Setup takes the capture clock early and hold takes it late, so each side pairs its own arrivals.
        set clock_setup [picoseconds [$setup_end target_clk_delay]]
        set clock_hold [picoseconds [$hold_end target_clk_delay]]
        set setup_time [picoseconds [$setup_end margin]]
        set hold_time [picoseconds [$hold_end margin]]
        set setup_difference [expr {$data_late - $clock_setup}]
        set hold_difference [expr {$data_early - $clock_hold}]
        set setup_margin [expr {$window - $setup_uncertainty - $setup_time - $setup_difference}]
        set hold_margin [expr {$window - $hold_uncertainty - $hold_time + $hold_difference}]

        # The window arithmetic must agree with the timer, or the constraints have moved under it.
        set setup_slack [picoseconds [$setup_end slack]]
        set hold_slack [picoseconds [$hold_end slack]]
        if {abs($setup_margin - $setup_slack) > 1.0 || abs($hold_margin - $hold_slack) > 1.0} {
            lappend faults [format "%s margins %.1f and %.1f ps disagree with slacks %.1f and %.1f ps" \
                $name $setup_margin $hold_margin $setup_slack $hold_slack]
        }

        lappend setup_side $setup_difference
        lappend hold_side $hold_difference
        lappend setup_margins $setup_margin
        lappend hold_margins $hold_margin
        lappend rows [format "%-22s %-14s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %6.1f %7.1f %7.1f" \
            $name $port $data_late $data_early $clock_setup $clock_hold $setup_difference $hold_difference \
            $setup_time $hold_time $setup_margin $hold_margin]
    }

    # lane clock insertion
    set insertion {}
    foreach clock_pin [all_registers -clock rx_fclk$lane -rise_clock rx_fclk$lane -clock_pins] {
        lappend insertion [get_property $clock_pin arrival_max_rise]
    }

    puts ""
    puts "lane $lane $label"
    puts "columns in ps, each pair for the setup check then the hold check:\
        data from the pin, clock from the pin, data minus clock, library time, margin in the window"
    foreach row [lsort -dictionary $rows] { puts $row }

    if {[llength $rows] != 72} { lappend faults "[llength $rows] capture flops timed, not 72" }
    if {![llength $insertion]} { lappend faults "no registers on rx_fclk$lane" }
    if {[llength $rows]} {
        set setup_spread [spread $setup_side]
        set hold_spread [spread $hold_side]
        set worst_setup [tcl::mathfunc::min {*}$setup_margins]
        set worst_hold [tcl::mathfunc::min {*}$hold_margins]
        puts [format "lane %d %s data minus clock %.1f to %.1f ps for setup, spread %.1f ps, %.1f to %.1f ps for hold,\
            spread %.1f ps, bar %.0f ps" $lane $label [tcl::mathfunc::min {*}$setup_side] [tcl::mathfunc::max {*}$setup_side] \
            $setup_spread [tcl::mathfunc::min {*}$hold_side] [tcl::mathfunc::max {*}$hold_side] $hold_spread $spread_bar]
        puts [format "lane %d %s margin in the %.0f ps window %.1f ps setup, %.1f ps hold, worst of %d flops" \
            $lane $label $window $worst_setup $worst_hold [llength $rows]]
        if {$setup_spread > $spread_bar || $hold_spread > $spread_bar} {
            lappend faults [format "data minus clock spreads %.1f ps for setup and %.1f ps for hold" $setup_spread $hold_spread]
        }
        if {$worst_setup < 0 || $worst_hold < 0} {
            lappend faults [format "margin %.1f ps setup and %.1f ps hold" $worst_setup $worst_hold]
        }
    }
    if {[llength $insertion]} {
        set longest [tcl::mathfunc::max {*}$insertion]
        puts [format "lane %d %s clock insertion %.1f to %.1f ps at %d registers, bar %.0f ps" $lane $label \
            [tcl::mathfunc::min {*}$insertion] $longest [llength $insertion] $insertion_bar]
        if {$longest > $insertion_bar} { lappend faults [format "clock insertion %.1f ps" $longest] }
    }

    if {[llength $faults]} {
        lappend failed_lanes $lane
        puts "FAIL lane $lane $label: [join $faults {; }]"
    } else {
        puts "PASS lane $lane $label"
    }
}

puts ""
if {[llength $failed_lanes]} {
    puts "FAIL lane report $label: lanes $failed_lanes"
    exit 1
}
puts "PASS lane report $label: lanes 0 to 3"
