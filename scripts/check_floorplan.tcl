source flow/settings.tcl

set placed_def $::env(CHECK_DEF)
set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
foreach file [list $placed_def $floorplan_def] {
    if {![file readable $file]} { error "cannot read $file" }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $placed_def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc verdict {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr failures }
}
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc plain_name {object} { string map {\\ {}} [$object getName] }
proc area_um2 {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# flow settings
verdict "settings" [expr {$utilisation == 0.54 && $aspect_ratio == 2.2 && $core_chain_limit <= 600
    && $bank_channel >= 14.0 && [regexp {^M[1-7]-M7$} $signal_layers] && [lindex $mesh_layers 0] eq "M8"
    && [lindex $mesh_layers 1] eq "M9"}] \
    "utilisation $utilisation, aspect $aspect_ratio, core chains of at most $core_chain_limit,\
    channels of $bank_channel um, signals on $signal_layers, mesh on $mesh_layers"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
verdict "outline" [expr {abs($ratio - $aspect_ratio) <= 0.1}] \
    [format "core %.2f x %.2f um, %.2f to 1, long side south" $core_width $core_height $ratio]

# utilisation at the floorplan
# Counted from the floorplan's own file, with the clock tree and repair growth that the flow allows for.
set floorplan_area 0.0
set logic_area 0.0
set macro_area 0.0
set sinks 0
set text [read [open $floorplan_def]]
set components [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
foreach {line master} [regexp -all -inline -line {^\s+- \S+ (\S+) } $components] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "no view of $master" }
    if {[$cell isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $cell]}]
        incr sinks
        continue
    }
    set floorplan_area [expr {$floorplan_area + [area_um2 $cell]}]
    if {[$cell getType] ne "CORE_WELLTAP"} { set logic_area [expr {$logic_area + [area_um2 $cell]}] }
    if {[$cell isSequential]} { incr sinks }
}
set tree_area [expr {ceil(double($sinks) / $clock_sinks_per_buffer) * [area_um2 [$db findMaster $clock_buffer]]}]
set core_area [expr {$core_width * $core_height}]
set planned [expr {100 * ($floorplan_area + $logic_area * $repair_growth + $tree_area + $macro_area) / $core_area}]
set bare [expr {100 * ($floorplan_area + $macro_area) / $core_area}]
# The derivative keeps release 1.0's outline with a smaller netlist, so its utilisation need only fit.
if {$buffer_macro eq "fakeram_256x128"} {
    verdict "utilisation" [expr {abs($planned - 100 * $utilisation) <= 1.5}] \
        [format "%.1f%% at the floorplan with growth for the tree and repair, %.1f%% without" $planned $bare]
} else {
    verdict "utilisation" [expr {$planned <= 100 * $utilisation + 1.5}] \
        [format "%.1f%% at the floorplan with growth for the tree and repair, %.1f%% without, in release 1.0's outline" \
        $planned $bare]
}

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [plain_name $inst] $inst }
}
set macros_planned [expr {$buffer_macro eq "fakeram_256x128" ? 10 : 6}]
verdict "macro count" [expr {[dict size $macros] == $macros_planned}] "[dict size $macros] macros"
set tolerance [expr {round(0.1 * $dbu)}]
proc macro {pattern} {
    global macros
    set found [dict keys $macros $pattern]
    if {[llength $found] != 1} { error "[llength $found] macros match $pattern" }
    dict get $macros [lindex $found 0]
}
set east [$core xMax]
set row_west {}
foreach bank {3 2 1 0} {
    if {$buffer_macro ne "fakeram_256x128"} {
        set single [macro "u_buffer.u_bank\\\[$bank\\\].*"]
        set box [$single getBBox]
        set channel_found 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$blockage isSoft] && abs([$area xMax] - [$box xMin]) <= $tolerance
                && [um [$area dx]] >= $bank_channel - 0.01 && [$area yMax] >= [$box yMax] - $tolerance
                && [$area yMin] <= [$box yMin] + $tolerance} { set channel_found 1 }
        }
        verdict "bank $bank" [expr {[$single getOrient] eq "R0" && abs([$box xMax] - $east) <= $tolerance
            && abs([$box yMax] - [$core yMax]) <= $tolerance && $channel_found}] \
            [format "%s at x %.2f, pins west onto a channel of %.2f um: %s" [$single getOrient] [um [$box xMin]] \
            $bank_channel [expr {$channel_found ? "kept" : "missing"}]]
        set east [expr {[$box xMin] - round($bank_channel * $dbu)}]
        continue
    }
    set high [macro "u_buffer.u_bank\\\[$bank\\\].u_high*"]
    set low [macro "u_buffer.u_bank\\\[$bank\\\].u_low*"]
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    set channel [um [expr {[$high_box xMin] - [$low_box xMax]}]]
    verdict "bank $bank" [expr {[$high getOrient] eq "R0" && [$low getOrient] eq "MY"
        && abs([$high_box xMax] - $east) <= $tolerance
        && abs([$high_box yMax] - [$core yMax]) <= $tolerance && abs([$low_box yMax] - [$core yMax]) <= $tolerance
        && $channel >= $bank_channel - 0.01}] \
        [format "low %s at x %.2f, high %s at x %.2f, pin channel %.2f um" [$low getOrient] \
        [um [$low_box xMin]] [$high getOrient] [um [$high_box xMin]] $channel]
    set east [$low_box xMin]
}
set high_box [[macro u_tracker.u_context_high*] getBBox]
set low_box [[macro u_tracker.u_context_low*] getBBox]
verdict "context macros" [expr {[[macro u_tracker.u_context_high*] getOrient] eq "MY"
    && [[macro u_tracker.u_context_low*] getOrient] eq "MY"
    && abs([$high_box xMin] - [$core xMin]) <= $tolerance && abs([$low_box xMin] - [$core xMin]) <= $tolerance
    && abs([$high_box yMax] - [$core yMax]) <= $tolerance && abs([$low_box yMax] - [$high_box yMin]) <= $tolerance}] \
    "stacked at the north-west corner, pins facing east"
set outside {}
dict for {name inst} $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
        || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend outside $name }
}
verdict "macros fixed in the die" [expr {![llength $outside]}] "outside or loose: [llength $outside]"

# keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict for {name macro} $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders "[plain_name $inst] by $name"
        }
    }
}
verdict "macro keep-outs" [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
verdict "channel blockages" [expr {$soft >= 4}] "$soft soft blockages"

# pins
proc bits {name} {
    set found [lmap bterm [[ord::get_db_block] getBTerms] {
        set bit [$bterm getName]
        expr {$bit eq $name || [string match "$name\\\[*\\\]" $bit] ? $bit : [continue]}
    }]
    lsort -dictionary $found
}
set south {}
foreach lane {0 1 2 3} {
    set data [bits rx_data$lane]
    lappend south {*}[lrange $data 0 35] rx_fclk$lane rx_rst${lane}_n {*}[lrange $data 36 end] {*}[bits rx_ctrl$lane]
}
foreach name {eg_valid eg_data eg_first eg_last eg_bytes eg_section eg_ready sd_valid sd_ready sd_pc_id
              sd_seq_id sd_dir sd_payload_version sd_filter_index sd_frame_id sd_subframe_id sd_slot_id
              sd_symbol_id sd_section_id sd_rb sd_sym_inc sd_start_prb sd_num_prb sd_comp_present
              sd_comp_hdr sd_bytes} {
    lappend south {*}[bits $name]
}
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    [lindex [$bterm getBPins] 0] getBBox
}
set previous -1
set disorder {}
set off_edge {}
foreach name $south {
    set box [pin_box $name]
    if {[$box yMin] != [$die yMin]} { lappend off_edge $name }
    if {[$box xCenter] <= $previous} { lappend disorder $name }
    set previous [$box xCenter]
}
verdict "south pins" [expr {![llength $off_edge] && [llength $south] >= 680}] \
    "[llength $south] pins, [llength $off_edge] off the south edge"
verdict "pin order" [expr {![llength $disorder]}] "[llength $disorder] out of order [lrange $disorder 0 4]"
set north_off {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $south} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] != [$die yMax]} { lappend north_off [$bterm getName] }
}
verdict "north pins" [expr {![llength $north_off]}] "[llength $north_off] other pins off the north edge"
set clock_x [um [[pin_box core_clk] xCenter]]
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
verdict "core clock pin" [expr {abs($clock_x - $middle) <= 0.05 * [um [$die dx]]}] \
    [format "at x %.2f um, the middle is %.2f um" $clock_x $middle]

# scan chains
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}
# Repair buffers the scan enable and long chain links, so both are followed through buffers and inverters.
proc repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}
# The port behind a pin through buffers and inverters, and whether it arrives inverted.
proc source_port {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "" || ![repeater [$driver getInst]]} { return "" }
        if {[regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set iterm [[$driver getInst] findITerm A]
    }
    return ""
}
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[repeater $inst]} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} { return 1 }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
                lappend pending [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    return 0
}

set scan_flops {}
set enable_faults 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set scan_flops [$inst getName] 0
    if {[source_port [$inst findITerm SE]] ne {scan_en 0}} { incr enable_faults }
}
verdict "scan enable" [expr {!$enable_faults && [dict size $scan_flops]}] \
    "[dict size $scan_flops] scan flops, $enable_faults without scan_en on SE"
set gates 0
set open_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    if {[source_port [$inst findITerm SE]] ne {scan_en 0}} { lappend open_gates [plain_name $inst] }
}
verdict "clock gate test enables" [expr {![llength $open_gates]}] \
    "$gates clock gates, [llength $open_gates] without scan_en on SE [lrange $open_gates 0 2]"
set scan_ports [llength [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in\[*\]} [$bterm getName]] ? $bterm : [continue]}
}]]
set stitched 0
set chain_faults {}
for {set chain 0} {$chain < $scan_ports} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] > 1} { lappend chain_faults "chain $chain forks"; break }
        if {![llength $loads]} break
        set next [lindex $loads 0]
        if {[dict get $scan_flops [$next getName]]} { lappend chain_faults "chain $chain loops"; break }
        dict set scan_flops [$next getName] 1
        if {[string match $scan_unscanned [plain_name $next]]} { lappend chain_faults "chain $chain holds a synchronizer" }
        dict set clocks [clock_port [$next findITerm CLK]] 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$length} continue
    set ends [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
    set limit [expr {$chain >= $first_core_chain ? $core_chain_limit : 100000}]
    set clock [dict keys $clocks]
    set expected [lindex {rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 ring_clk} $chain]
    if {$expected eq ""} { set expected core_clk }
    verdict "chain $chain" [expr {$ends && $length <= $limit && $clock eq $expected}] \
        "$length flops on $clock, ending at [expr {$ends ? "scan_out\[$chain\]" : "no scan output"}]"
    incr stitched $length
}
set loose [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]
verdict "chains hold every scan flop" [expr {![llength $loose] && ![llength $chain_faults]}] \
    "$stitched stitched, [llength $loose] left out, faults: [lrange $chain_faults 0 4]"

# routing layers
set signal_top 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set signal_top [expr {max($signal_top, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set signal_top [expr {max($signal_top, [[$shape getTechLayer] getRoutingLevel])}]
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
verdict "routing layers" [expr {$signal_top <= 7 && [dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
    "signals up to M$signal_top, supply on [lsort [dict keys $supply_layers]]"

if {$failures} { error "$failures floorplan and scan checks failed" }
puts "check_floorplan: all checks passed"
