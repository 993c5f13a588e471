source flow/settings.tcl

read_db $build/floorplan/$design.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_layer [lindex $mesh_layers 1]
set half_pad [expr {$bump_pad / 2}]

# Every point is the centre of a square as wide as the strap, and the squares cover the strap
# across the whole pad.
set lines {}
set offset 0
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $top_layer} {
                lappend straps [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
            }
        }
    }
    set points {}
    set bumps 0
    for {set x [expr {[lindex $bump_origin 0] + $offset}]} {$x + $half_pad <= [$die xMax] / double($units)} {set x [expr {$x + $bump_pitch}]} {
        for {set y [lindex $bump_origin 1]} {$y + $half_pad <= [$die yMax] / double($units)} {set y [expr {$y + $bump_pitch}]} {
            set under 0
            foreach strap $straps {
                lassign $strap left bottom right top
                set width [expr {$right - $left}]
                if {$left < $x - $half_pad || $right > $x + $half_pad || $bottom > $y - $half_pad || $top < $y + $half_pad} continue
                for {set step [expr {$width / 2}]} {$step < $bump_pad} {set step [expr {$step + $width}]} {
                    lappend points [format {["%s", %.3f, %.3f]} $top_layer [expr {($left + $right) / 2}] [expr {$y - $half_pad + $step}]]
                }
                incr under
            }
            if {!$under} { error [format "no %s strap of %s lies wholly under the bump at %.1f %.1f" $top_layer $net_name $x $y] }
            incr bumps
        }
    }
    puts [format "%s: %d bumps, %d points" $net_name $bumps [llength $points]]
    lappend lines "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    set offset [expr {$bump_pitch / 2}]
}

set out [open $build/floorplan/bump_sources.toml w]
puts $out [join $lines \n]
close $out
