# The database keeps a backslash before each bracket of a flattened name.
proc plain_name {object} { string map {\\ {}} [$object getName] }

proc read_views {} {
    global tech_lef cell_lefs macro_lefs slow_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib $slow_libs { read_liberty $lib }
}

# An SDC line whose object list is empty is an error here, not a warning.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $messages]
    if {[llength $unmatched]} {
        error "$sdc matches nothing in [llength $unmatched] places:\n[join $unmatched \n]"
    }
}

proc listed_by_check {option} {
    utl::teeStringBegin
    check_setup -verbose $option
    set text [utl::teeStringEnd]
    lmap line [split $text \n] { expr {[string match "  *" $line] ? [string trim $line] : [continue]} }
}

# Endpoints that only the asynchronous inputs reach are timed by their set_max_delay alone, which the
# timer does not count as a constraint. Every other unconstrained endpoint or unclocked register is an error.
proc check_endpoints {} {
    set bounded {}
    set asynchronous [listed_by_check -no_input_delay]
    if {[llength $asynchronous]} {
        foreach pin [get_fanout -from [get_ports $asynchronous] -endpoints_only] {
            dict set bounded [get_full_name $pin] 1
        }
    }
    set open [lmap pin [listed_by_check -unconstrained_endpoints] {
        expr {[dict exists $bounded $pin] ? [continue] : $pin}
    }]
    set unclocked [listed_by_check -no_clock]
    if {[llength $open] || [llength $unclocked]} {
        error "[llength $open] unconstrained endpoints and [llength $unclocked] unclocked registers,\
            such as [lrange [concat $open $unclocked] 0 19]"
    }
    puts "every endpoint is constrained"
}

# A path from one clock to another that no exception bounds is timed as if the clocks were related,
# which they are not. Each one is an error: it is a crossing that the constraints do not list.
proc check_crossings {} {
    set unlisted {}
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {$launch eq $capture} continue
            foreach path [find_timing_paths -from $launch -to $capture -path_group [get_name $capture] \
                              -path_delay max -group_path_count 5 -endpoint_path_count 1] {
                lappend unlisted "[get_full_name [get_property $path startpoint]] ([get_name $launch]) ->\
                    [get_full_name [get_property $path endpoint]] ([get_name $capture])"
            }
        }
    }
    if {[llength $unlisted]} { error "crossings without a bound:\n[join $unlisted \n]" }
    puts "every crossing is bounded"
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins are not on a supply net, such as [lrange $loose 0 9]"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set faults {}
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
            lappend faults "[$macro getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$macro getName] leaves the core"
        }
        foreach other $macros {
            if {$other eq $macro} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "[$macro getName] overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} { error "illegal macros:\n[join $faults \n]" }
}

# Each corner reads its own cell libraries and the macros' typical view.
proc read_corner_views {corners} {
    global tech_lef cell_lefs macro_lefs corner_libs
    define_corners {*}$corners
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
    }
}

proc report_clock_slack {corners} {
    foreach corner $corners {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set line [format "slack %-5s %-9s" $corner $name]
            foreach side {max min} {
                set failing [find_timing_paths -path_group $name -path_delay $side -corner $corner \
                                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
                set total 0.0
                foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
                set worst [find_timing_paths -path_group $name -path_delay $side -corner $corner -group_path_count 1]
                set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "nan"}]
                append line [format "  %s WNS %7.1f TNS %9.1f failing %5d" [expr {$side eq "max" ? "setup" : "hold"}] \
                    $slack $total [llength $failing]]
            }
            puts $line
        }
    }
}

proc count_cells {} {
    set cells 0
    set fast 0
    set area 0.0
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isPhysicalOnly] || [string match {FILLER*} [$master getName]]
            || [string match {TAPCELL*} [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    puts [format "cells %d, cell area %.0f um2, SLVT %d (%.1f%%)" $cells $area $fast [expr {100.0 * $fast / $cells}]]
    if {$fast > 0.25 * $cells} { error "more than a quarter of the cells are SLVT" }
}
