# spare cell groups for metal-only changes
# Groups stand on a grid over the logic band, away from the macros, the pin escape band and empty
# ground, and more stand among the cells of the walker, tracker, merge and emitter, where changes are
# most likely.
# They are put in after the first global placement and held while the second one places the logic
# around them, so that legalisation need not push the logic aside.
# Each group's gate inputs are tied low and its flop's set and reset high, outputs stay open, and the
# gates and ties are dont_touch. The flop is left free, so that the tree builder clocks it like any
# register; it is not scanned.
set spare_db [ord::get_db]
set spare_units [$block getDbUnitsPerMicron]
set spare_site [[lindex [$block getRows] 0] getSite]
set spare_site_width [$spare_site getWidth]
set spare_row_height [$spare_site getHeight]
set spare_core [$block getCoreArea]

# keep-outs
set spare_keepouts {}
set spare_halo [expr {round(($macro_halo + 2.0) * $spare_units)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spare_keepouts [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
        [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
}
proc spare_site_free {x y} {
    global spare_keepouts
    foreach box $spare_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
    }
    return 1
}

# registers around each place
# A grid point with few registers around it after the first placement, such as one in a bank's pin
# channel, serves no logic, and its flop would take a clock leaf of its own.
set bin_size [expr {round($spare_reach * $spare_units)}]
set registers_in_bin {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    dict incr registers_in_bin "[expr {$x / $bin_size}],[expr {$y / $bin_size}]"
}
proc registers_near {x y} {
    global bin_size registers_in_bin
    set count 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set bin "[expr {$x / $bin_size + $dx}],[expr {$y / $bin_size + $dy}]"
            if {[dict exists $registers_in_bin $bin]} { incr count [dict get $registers_in_bin $bin] }
        }
    }
    return $count
}

# grid points
set spare_points {}
set pitch_x [expr {round($spare_grid_pitch_x * $spare_units)}]
set pitch_y [expr {round($spare_grid_pitch_y * $spare_units)}]
set lowest [expr {[$spare_core yMin] + round($escape_band * $spare_units) + $spare_row_height}]
set highest [expr {[$spare_core yMax] - 2 * $spare_row_height}]
set leftmost [expr {[$spare_core xMin] + $pitch_x / 2}]
set rightmost [expr {[$spare_core xMax] - round(5.0 * $spare_units)}]
for {set y [expr {$lowest + $pitch_y / 4}]} {$y <= $highest} {incr y $pitch_y} {
    for {set x $leftmost} {$x <= $rightmost} {incr x $pitch_x} {
        if {[spare_site_free $x $y] && [registers_near $x $y] >= $spare_least_registers} {
            lappend spare_points [list $x $y grid]
        }
    }
}
set grid_groups [llength $spare_points]

# points among the busiest units
# A unit's cells are sorted west to east and cut into slices of equal count; a group stands at the
# median of each slice.
foreach unit $spare_units_denser {
    set spots {}
    foreach inst [$block getInsts] {
        if {![string match "${unit}.*" [plain_name $inst]] || [[$inst getMaster] isBlock]} continue
        lappend spots [$inst getLocation]
    }
    if {[llength $spots] < $spare_groups_per_unit} { error "unit $unit has too few cells for its spare groups" }
    set spots [lsort -integer -index 0 $spots]
    set slice [expr {[llength $spots] / $spare_groups_per_unit}]
    for {set part 0} {$part < $spare_groups_per_unit} {incr part} {
        set members [lrange $spots [expr {$part * $slice}] [expr {($part + 1) * $slice - 1}]]
        set xs [lsort -integer [lmap spot $members { lindex $spot 0 }]]
        set ys [lsort -integer [lmap spot $members { lindex $spot 1 }]]
        set x [lindex $xs [expr {[llength $xs] / 2}]]
        set y [lindex $ys [expr {[llength $ys] / 2}]]
        set y [expr {max($lowest, min($highest, $y))}]
        if {![spare_site_free $x $y]} continue
        lappend spare_points [list $x $y $unit]
    }
}

# groups
proc spare_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}
set clock_net [[$block findBTerm core_clk] getNet]
set spare_names {}
set spare_flops {}
set group 0
foreach point $spare_points {
    lassign $point x y
    set x [expr {[$spare_core xMin] + (($x - [$spare_core xMin]) / $spare_site_width) * $spare_site_width}]
    set y [expr {[$spare_core yMin] + (($y - [$spare_core yMin]) / $spare_row_height) * $spare_row_height}]
    set low [spare_net spare_${group}_low]
    set high [spare_net spare_${group}_high]
    foreach {kind master} $spare_group_cells {
        set name spare_${group}_$kind
        set inst [odb::dbInst_create $block [$spare_db findMaster $master] $name]
        if {$inst eq "NULL"} { error "cannot create $name of $master" }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match TIELO* $master] && $pin eq "L"} {
                $iterm connect $low
            } elseif {[string match TIEHI* $master] && $pin eq "H"} {
                $iterm connect $high
            } elseif {[$iterm isOutputSignal]} {
                continue
            } elseif {$pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$pin in {SETN RESETN}} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        if {[[$inst getMaster] isSequential]} {
            lappend spare_flops $name
        } else {
            lappend spare_names $name
        }
    }
    incr group
}
foreach name $spare_names { set_dont_touch [get_cells $name] }
for {set index 0} {$index < $group} {incr index} {
    set_dont_touch [get_nets [list spare_${index}_low spare_${index}_high]]
}
puts [format "spare groups %d (%d on the grid, %d among %s), %d gates and ties, %d flops" $group $grid_groups \
    [expr {$group - $grid_groups}] [join $spare_units_denser {, }] [llength $spare_names] [llength $spare_flops]]
