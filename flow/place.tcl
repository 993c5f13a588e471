source flow/settings.tcl
source flow/common.tcl

read_views
read_db $build/floorplan/$design.odb
read_constraints $func_sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
set core [$block getCoreArea]

# port registers
# Follow the port's net through buffers and inverters to the one register behind it.
proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction ? $iterm : [continue]}
    }
}
proc port_register {bterm} {
    set net [$bterm getNet]
    set toward [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set pins [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq $toward ? $iterm : [continue]} }]
        if {[llength $pins] != 1} { return "" }
        set inst [[lindex $pins 0] getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        set away [signal_pins $inst [expr {$toward eq "INPUT" ? "OUTPUT" : "INPUT"}]]
        if {[llength $away] != 1} { return "" }
        set net [[lindex $away 0] getNet]
    }
    return ""
}

# Each register stands above its pin in one of the lowest rows, and consecutive registers take
# consecutive rows, so that a register is at most a few rows from its pin and none overlap.
set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(rx_data|rx_ctrl|eg_|sd_)} $name]} continue
    if {$name in {eg_ready sd_ready}} continue
    set register [port_register $bterm]
    if {$register eq ""} { error "no register found behind port $name" }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lappend port_registers [list [$pin_box xCenter] $register $name]
}
set port_registers [lsort -integer -index 0 $port_registers]
set pin_pitch [expr {[lindex $port_registers 1 0] - [lindex $port_registers 0 0]}]
set widest 0
foreach entry $port_registers {
    set widest [expr {max($widest, [[[lindex $entry 1] getMaster] getWidth])}]
}
set register_rows [expr {int(ceil(double($widest) / $pin_pitch))}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach entry $port_registers {
    lassign $entry pin_x register
    set width [[$register getMaster] getWidth]
    set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + ($index % $register_rows) * $row_height}]
    $register setLocation $x $y
    $register setOrient [expr {($index % $register_rows) % 2 ? "MX" : "R0"}]
    $register setPlacementStatus PLACED
    incr index
}
# The registers are held during global placement and legalised with the rest of the cells at the
# end. Legalising them now would also place every unplaced cell from the origin and push them away.
foreach entry $port_registers { [lindex $entry 1] setPlacementStatus FIRM }

# pin escape band
# The band only guides global placement. It comes off before legalisation, which takes a partial
# blockage over the fixed taps and port registers for an overlap.
set band_top [expr {[um [$core yMin]] + $escape_band}]
set band [create_blockage -region [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] $band_top] \
    -max_density $escape_density]

# lane regions
# A lane's entries, their gates, pointers and synchronizers stay in a region north of the lane's pins
# during global placement. Left free, the entries spread along the band toward the merge, up to
# 100 um from the lane clock pin, and the lane tree's gates and leaves drove wires that long.
# The regions come off before legalisation, so the tree and repair buffers may stand in them.
proc lane_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend found $inst {*}[lane_registers [[$inst findITerm GCLK] getNet]]
        } elseif {[string match BUF* [$master getName]]} {
            lappend found {*}[lane_registers [[$inst findITerm Y] getNet]]
        } elseif {[$master isSequential]} {
            lappend found $inst
        }
    }
    return $found
}
set lane_pins [lmap lane {0 1 2 3} { [[lindex [[$block findBTerm rx_fclk$lane] getBPins] 0] getBBox] xCenter }]
set lane_pitch [expr {([lindex $lane_pins end] - [lindex $lane_pins 0]) / 3}]
set region_gap [expr {round($lane_region_gap * [$block getDbUnitsPerMicron])}]
set region_bottom [expr {[$core yMin] + round($escape_band * [$block getDbUnitsPerMicron])}]
set lane_regions {}
foreach lane {0 1 2 3} {
    set members {}
    set area 0.0
    foreach inst [lane_registers [[$block findBTerm rx_fclk$lane] getNet]] {
        if {[string match "u_lane\\\[$lane\\\].u_capture.*" [plain_name $inst]]} continue
        lappend members $inst
        set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    set left [expr {[lindex $lane_pins $lane] - $lane_pitch / 2 + $region_gap / 2}]
    set right [expr {[lindex $lane_pins $lane] + $lane_pitch / 2 - $region_gap / 2}]
    set rows [expr {int(ceil($area / $lane_region_density / [um [expr {$right - $left}]] / [um $row_height]))}]
    set top [expr {$region_bottom + $rows * $row_height}]
    set region [odb::dbRegion_create $block lane${lane}_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $region_bottom $right $top
    set group [odb::dbGroup_create $region lane${lane}_group]
    foreach inst $members { $group addInst $inst }
    lappend lane_regions $region
    puts [format "lane %d region %.1f to %.1f um by %.1f to %.1f um, %d registers and gates of %.0f um2" $lane \
        [um $left] [um $right] [um $region_bottom] [um $top] [llength $members] $area]
}

# first placement
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl
if {$spare_cells} { source flow/spares.tcl }

# placement with the chains
global_placement -timing_driven -incremental -density $place_density
odb::dbBlockage_destroy $band
foreach region $lane_regions {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}
estimate_parasitics -placement
repair_design
repair_timing -setup

# synchronizer stages side by side
# Where the settings ask for it (the 1.2 GHz grade), each synchronizer's second stage is put beside
# its first, at the midpoint of the two, before legalisation, so that the first stage's resolution
# time loses no wire to the second.
if {$sync_pairs_adjacent} {
    set pairs 0
    foreach first [$block getInsts] {
        if {![string match *_sync.stage1* [plain_name $first]] || ![[$first getMaster] isSequential]} continue
        set second [$block findInst [string map {stage1 stage2} [$first getName]]]
        if {$second eq "NULL"} { error "no second stage for [plain_name $first]" }
        lassign [$first getLocation] x1 y1
        lassign [$second getLocation] x2 y2
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        $first setLocation $x $y
        $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
        incr pairs
    }
    if {!$pairs} { error "no synchronizer found to put side by side" }
    puts "synchronizer pairs put side by side: $pairs"
}

foreach entry $port_registers { [lindex $entry 1] setPlacementStatus PLACED }
if {$spare_cells} {
    foreach name [concat $spare_names $spare_flops] { [$block findInst $name] setPlacementStatus PLACED }
}
detailed_placement
foreach entry $port_registers { [lindex $entry 1] setPlacementStatus FIRM }
check_placement -verbose

# port registers at their pins
set farthest 0.0
foreach entry $port_registers {
    lassign $entry pin_x register name
    set center [expr {[[$register getBBox] xCenter]}]
    set farthest [expr {max($farthest, abs([um $center] - [um $pin_x]))}]
}
puts [format "%d port registers in %d rows, at most %.2f um from their pins" [llength $port_registers] $register_rows $farthest]
if {$farthest > $port_register_reach} { error "a port register lies more than $port_register_reach um from its pin" }

global_connect
check_supplies
check_macros
check_endpoints
check_crossings

# threshold mix
# Repair swaps cells to SLVT where that gains time, and at most a quarter of the cells may be SLVT.
set cell_count 0
set fast 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isPhysicalOnly] || ![regexp {_ASAP7_75t_(L|SL)$} $name -> vt]} continue
    incr cell_count
    if {$vt eq "SL"} { incr fast }
}
puts [format "SLVT cells %d of %d, %.1f%%" $fast $cell_count [expr {100.0 * $fast / $cell_count}]]
if {$fast > 0.25 * $cell_count} { error "more than a quarter of the cells are SLVT" }

# timing at the slow corner
estimate_parasitics -placement
report_cell_usage
report_design_area
foreach clock [all_clocks] {
    set name [get_name $clock]
    set failing [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing { set tns [expr {$tns + [get_property $path slack]}] }
    set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    puts [format "clock %-9s WNS %s ps  TNS %.1f ps  failing endpoints %d" $name $wns $tns [llength $failing]]
}
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set from [get_property $path startpoint_clock]
    set to [get_property $path endpoint_clock]
    puts [format "group worst %7.1f ps  %s (%s) -> %s (%s)" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [expr {$from eq "" ? "port" : [get_name $from]}] \
        [get_full_name [get_property $path endpoint]] [expr {$to eq "" ? "port" : [get_name $to]}]]
}

# worst paths of each clock, with the cells between their registers
foreach clock [all_clocks] {
    foreach path [find_timing_paths -path_group [get_name $clock] -path_delay max -group_path_count 5 \
                      -endpoint_path_count 1] {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port]} { dict set cells [get_name [get_property $pin instance]] 1 }
        }
        puts [format "path %-9s slack %7.1f ps  depth %2d  %s -> %s" [get_name $clock] [get_property $path slack] \
            [expr {max(0, [dict size $cells] - 2)}] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout}
report_logic_depth_histogram -exclude_buffers -exclude_inverters

file mkdir $build/place
write_db $build/place/$design.odb
write_def $build/place/$design.def
