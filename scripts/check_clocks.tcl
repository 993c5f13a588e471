source flow/settings.tcl
source flow/common.tcl
source scripts/timing_views.tcl

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set label [corner_label $corner]
set constraints [dict get [dict create func $func_sdc scan constraints/scan.sdc] $mode]
if {[info exists ::env(CLOCK_EXTRA_SDC)] && $::env(CLOCK_EXTRA_SDC) ne ""} {
    lappend constraints $::env(CLOCK_EXTRA_SDC)
}
set faults {}

# clock-path slew limit in the constraints
# The limit is read from the text, following the files that a constraint file sources.
set files $constraints
set limit ""
for {set index 0} {$index < [llength $files]} {incr index} {
    set file [lindex $files $index]
    if {![file readable $file]} {
        lappend faults "cannot read $file"
        continue
    }
    foreach line [split [read [open $file]] \n] {
        if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && $sourced ni $files} { lappend files $sourced }
        if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
        if {![regexp {^\s*set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} $line -> value]} {
            lappend faults "cannot read the limit in: [string trim $line]"
            continue
        }
        if {$limit eq "" || $value < $limit} { set limit $value }
    }
}

set parasitics [read_timing_views $corner $::env(CLOCK_DB) $constraints]
puts "clocks at $label in $mode mode on $::env(CLOCK_DB), parasitics $parasitics"

# core clock insertion and skew
# Skew is taken from the earliest early arrival to the latest late one, so it includes the derating
# between the two. Only the slow corner has a bar.
if {$mode eq "func"} {
    set insertion_bar 350.0
    set skew_bar 80.0
    set early {}
    set late {}
    set macro_late {}
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
            lappend macro_late [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $late]} {
        lappend faults "no clock pins on core_clk"
    } elseif {[llength $macro_late] != ($buffer_macro eq "fakeram_256x128" ? 10 : 6)} {
        lappend faults "[llength $macro_late] macro clock pins on core_clk, not [expr {$buffer_macro eq "fakeram_256x128" ? 10 : 6}]"
    } else {
        set first [tcl::mathfunc::min {*}$early]
        set last [tcl::mathfunc::max {*}$late]
        set skew [expr {$last - $first}]
        puts [format "core_clk %s insertion %.1f to %.1f ps at %d clock pins, macros %.1f to %.1f ps, skew %.1f ps" \
            $label $first $last [llength $late] [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late] $skew]
        if {$corner eq "slow"} {
            puts [format "core_clk %s bars insertion %.0f ps, skew %.0f ps" $label $insertion_bar $skew_bar]
            if {$last > $insertion_bar} { lappend faults [format "core_clk insertion %.1f ps" $last] }
            if {$skew > $skew_bar} { lappend faults [format "core_clk skew %.1f ps" $skew] }
        }
    }
}

# slew at every pin of every clock tree
# The walk starts at each clock port and goes through buffers, inverters, gates and muxes to the
# clock pins of registers and macros.
# Without a limit in the constraints the slew is measured and reported, and judges nothing.
if {$limit eq ""} {
    puts "no clock-path slew limit (set_max_transition -clock_path) in [join $files {, }], slew reported only"
}
set seen {}
set pins {}
set front {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend front [get_nets -of_objects $source] }
}
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach pin [get_pins -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_memory]} continue
        if {[get_property $master is_sequential] && ![get_property $master is_clock_gate]} continue
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set driven [get_nets -quiet -of_objects $output]
            if {$driven ne ""} { lappend front $driven }
        }
    }
}
set over {}
set worst 0.0
set worst_pin ""
foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} { lappend over [format "%s %.1f ps" [get_full_name $pin] $slew] }
}
if {$limit eq ""} {
    set over {}
    puts [format "clock-path slew %s %s at %d pins, worst %.1f ps at %s, no limit" \
        $label $mode [llength $pins] $worst $worst_pin]
} else {
    puts [format "clock-path slew %s %s at %d pins, worst %.1f ps at %s, limit %s ps, %d over" \
        $label $mode [llength $pins] $worst $worst_pin $limit [llength $over]]
}
foreach line [lrange $over 0 19] { puts "  over $line" }
if {![llength $pins]} { lappend faults "no clock tree pins found" }
if {[llength $over]} { lappend faults "[llength $over] clock tree pins over the $limit ps slew limit" }

if {[llength $faults]} {
    puts "FAIL clocks $label $mode: [join $faults {; }]"
    exit 1
}
puts "PASS clocks $label $mode"
