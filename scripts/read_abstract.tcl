source flow/settings.tcl

set views $build/views
read_lef $tech_lef
read_lef $views/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "no macro $design in $views/$design.lef" }
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::units} }
set width [um [$master getWidth]]
set height [um [$master getHeight]]
puts [format "macro %s, class %s, %.3f x %.3f um" $design [$master getType] $width $height]

# signal pins by edge and layer
set sides {}
set edges {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set shape [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            if {[$mterm getSigType] in {POWER GROUND}} {
                dict lappend supplies $name [list $layer {*}$shape]
                continue
            }
            lassign $shape left bottom right top
            set edge [expr {$bottom == 0 ? "south" : $top == $height ? "north" : $left == 0 ? "west" : $right == $width ? "east" : "inside"}]
            dict incr edges "$edge $layer"
            dict lappend sides $edge [list [expr {($left + $right) / 2}] $name]
        }
    }
}
dict for {key count} $edges { puts "pins $key: $count" }

# each edge west to east, with each bus run written as one range
dict for {edge pins} $sides {
    set pins [lsort -real -index 0 $pins]
    set runs {}
    set gaps {}
    set previous_x ""
    foreach pin $pins {
        lassign $pin x name
        if {$previous_x ne ""} { lappend gaps [expr {$x - $previous_x}] }
        set previous_x $x
        set bit ""
        if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { set base $name }
        lassign [lindex $runs end] run_base run_first run_last
        if {$bit ne "" && $run_base eq $base && $run_last ne "" && $bit == $run_last + 1} {
            lset runs end 2 $bit
        } else {
            lappend runs [list $base $bit $bit]
        }
    }
    set order [lmap run $runs {
        lassign $run base first last
        expr {$first eq "" ? $base : $first == $last ? "$base\[$first\]" : "$base\[$first..$last\]"}
    }]
    puts "$edge order: [join $order {, }]"
    puts [format "%s pitch %.3f to %.3f um, first pin at %.3f um, last at %.3f um" $edge \
        [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] [lindex $pins 0 0] [lindex $pins end 0]]
}

# supply pins and the bump points of the sign-off configuration
set text [read [open signoff/$design.toml]]
if {![regexp {\[power\]\n(.*?)(\n\[|$)} $text -> power]} { error "no \[power\] table in signoff/$design.toml" }
dict for {net shapes} $supplies {
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    puts [format "supply %s: %d shapes on %s" $net [llength $shapes] [join $layers {, }]]
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $power -> list]} { error "no sources.$net in \[power\]" }
    set points [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $list]
    set landed 0
    set straps {}
    set strays {}
    foreach {- layer x y} $points {
        set hit ""
        foreach shape $shapes {
            lassign $shape shape_layer left bottom right top
            if {$shape_layer eq $layer && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set hit $left }
        }
        if {$hit eq ""} {
            lappend strays "$layer $x $y"
        } else {
            incr landed
            dict incr straps $hit
        }
    }
    puts [format "supply %s: %d of %d bump points on its pins, on %d of %d straps" $net $landed \
        [expr {[llength $points] / 4}] [dict size $straps] [llength $shapes]]
    if {[llength $strays]} { puts "supply $net: points off its pins: [lrange $strays 0 9]" }
}

# blockages
set blocked {}
foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]]]
}
dict for {layer box} $blocked { puts "blocked $layer: $box" }
