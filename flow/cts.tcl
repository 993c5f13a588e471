source flow/settings.tcl
source flow/common.tcl

read_corner_views {slow fast}
read_db $build/place/$design.odb
read_constraints $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# port buffers
# Every switching port meets a buffer before any logic, and the lane data inputs get the same one
# stage of input buffering as their clock. Repair would remove some of them again, so they are held.
buffer_ports -buffer_cell $port_buffer
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$master eq $port_buffer || ($port_repeaters_held && [regexp {^(BUF|HB)} $master])} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}
detailed_placement

# macro clock pins
# The macros' clock pins lie at the top of the macro row, far from every register. Each bank gets a
# driver at the top of its pin channel and each context macro one beside its pins, so that the tree
# builder balances these drivers with the registers instead of giving the macros a tree of their own.
set root [[$block findBTerm core_clk] getNet]
set drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict lappend drivers [regsub {\.u_(low|high)\..*$} [plain_name $inst] {}] $inst
}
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
    set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] "macro_clock_driver_$index"]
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

# lane clock trees
# The tree builder's lane trees reached 190 ps, above the 150 ps allowed, and a FIFO entry gate that
# drives its 72 flops alone reached 250 ps, since the flops of one entry spread over the whole FIFO.
# Each lane is rebuilt in three matched levels: a root buffer at the clock pin, then a trunk buffer
# or an entry gate, then leaf buffers over compact groups of flops. Strong leaves of half an entry
# each keep the gate's load small, since a gate that drove eight weak leaves was the slowest stage.
proc tree_below {net buffers_name sinks_name} {
    upvar $buffers_name buffers $sinks_name sinks
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} { error "inverter [$inst getName] in a lane clock tree" }
        if {[string match BUF* $master]} {
            lappend buffers $inst
            tree_below [[$inst findITerm Y] getNet] buffers sinks
        } else {
            lappend sinks $iterm
        }
    }
}

proc centre {iterms} {
    set xs 0
    set ys 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr xs $x
        incr ys $y
    }
    list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]
}

# Halve a group across its longer side until each part is small and compact enough for one leaf buffer.
proc leaf_groups {iterms size span} {
    set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] == 1 || ([llength $iterms] <= $size && max($width, $height) <= $span)} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
    }} $axis] $iterms]
    set half [expr {[llength $sorted] / 2}]
    concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] [leaf_groups [lrange $sorted $half end] $size $span]
}

proc clock_driver {master name input sinks location} {
    set block [ord::get_db_block]
    set rows [[[lindex [$block getRows] 0] getSite] getHeight]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    lassign $location x y
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {($y / $rows) * $rows}]
    $buffer setPlacementStatus PLACED
    return $net
}

proc leaf_buffers {name input sinks} {
    global lane_leaf_buffer lane_leaf_size lane_leaf_span
    set span [expr {round($lane_leaf_span * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set index 0
    set names {}
    foreach group [leaf_groups $sinks $lane_leaf_size $span] {
        clock_driver $lane_leaf_buffer ${name}_$index $input $group [centre $group]
        lappend names ${name}_$index
        incr index
    }
    return $names
}

set lane_cells {}
foreach lane {0 1 2 3} {
    set port [$block findBTerm rx_fclk$lane]
    set port_net [$port getNet]
    set buffers {}
    set sinks {}
    tree_below $port_net buffers sinks

    set capture {}
    set others {}
    set gates {}
    foreach sink $sinks {
        set inst [$sink getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate_sinks {}
            tree_below [[$inst findITerm GCLK] getNet] buffers gate_sinks
            dict set gates $inst $gate_sinks
        } elseif {[string match "u_lane\\\[$lane\\\].u_capture.*" [plain_name $inst]]} {
            lappend capture $sink
        } else {
            lappend others $sink
        }
    }
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }

    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set root_y [expr {[$core yMin] + 5 * $row_height}]
    set root_net [clock_driver $lane_root_buffer "lane${lane}_clock_root" $port_net {} [list [$pin_box xCenter] $root_y]]
    lappend lane_cells "lane${lane}_clock_root"

    set trunk [clock_driver $lane_trunk_buffer "lane${lane}_capture_trunk" $root_net {} [centre $capture]]
    lappend lane_cells "lane${lane}_capture_trunk" {*}[leaf_buffers "lane${lane}_capture_clock" $trunk $capture]
    set trunk [clock_driver $lane_trunk_buffer "lane${lane}_register_trunk" $root_net {} [centre $others]]
    lappend lane_cells "lane${lane}_register_trunk" {*}[leaf_buffers "lane${lane}_register_clock" $trunk $others]

    set gate_index 0
    dict for {gate members} $gates {
        $gate swapMaster [$db findMaster $lane_gate_cell]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $root_net
        lappend lane_cells {*}[leaf_buffers "lane${lane}_entry${gate_index}_clock" [[$gate findITerm GCLK] getNet] $members]
        incr gate_index
    }
    puts [format "lane %d tree: %d capture flops, %d other registers, %d gates, %d tree buffers removed" \
        $lane [llength $capture] [llength $others] [dict size $gates] [llength $buffers]]
}

# ring clock
# The builder leaves a clock of ten registers or fewer without a tree, which sign-off fails, so such a
# clock gets one buffer.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_loads [lmap iterm [$ring_net getITerms] { [[$iterm getInst] getMaster] getName }]
if {![llength [lsearch -all -glob $ring_loads BUF*]]} {
    insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$ring_net getName]] \
        -buffer_name ring_clock_root -net_name ring_clock_root_net
}

# synchronizer pairs on one leaf
# Where the settings put each synchronizer's stages side by side (the 1.2 GHz grade), the second
# stage of each core and ring side pair takes its clock from the first stage's leaf. Otherwise the
# two may hang on leaves whose arrivals differ by 30 ps or more, and hold repair then buffers the
# path through which the first stage resolves (two buffers, 47 ps, in the grade's second layout).
# The lane side pairs stay in their matched lane trees.
if {$sync_pairs_adjacent} {
    set moved 0
    foreach first [$block getInsts] {
        if {![string match *_sync.stage1* [plain_name $first]] || ![[$first getMaster] isSequential]} continue
        set leaf [[$first findITerm CLK] getNet]
        if {[string match lane* [$leaf getName]]} continue
        set second [$block findInst [string map {stage1 stage2} [$first getName]]]
        set clock_pin [$second findITerm CLK]
        if {[$clock_pin getNet] eq $leaf} continue
        $clock_pin disconnect
        $clock_pin connect $leaf
        incr moved
    }
    puts "synchronizer second stages moved to their first stage's clock leaf: $moved"
}

detailed_placement
foreach name $lane_cells {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets ${name}_net]
}
check_placement
global_connect
check_supplies

# core gates
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_lane* [plain_name $inst]]} continue
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isOutputSignal] ? [continue] : [[$iterm getInst] getMaster]}
    }]
    set buffers [llength [lsearch -all -glob [lmap master $loads { $master getName }] BUF*]]
    puts [format "gate %s drives %d pins, %d of them buffers" [plain_name $inst] [llength $loads] $buffers]
}

if {$scan_order_by_leaf} { source flow/scan_order.tcl }

# timing behind the tree
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
check_endpoints
report_clock_slack {slow fast}

repair_timing -setup_margin $setup_margin -hold_margin $hold_margin_cts
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
report_clock_slack {slow fast}
foreach corner {slow fast} {
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
}
count_cells
report_design_area

file mkdir $build/cts
write_db $build/cts/$design.odb
write_def $build/cts/$design.def
