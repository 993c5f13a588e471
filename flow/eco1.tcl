source flow/settings.tcl
source flow/common.tcl

read_corner_views {slow fast}
read_db $build/route/$design.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform/setRC.tcl
set eco_dir $build/eco1/final
file mkdir $eco_dir

# nets of the released netlist
# A lane's head word comes from a one-hot read multiplexer over its twelve entries. A head bit is a
# net whose fan-in starts at exactly the bit's twelve entries and the lane's twelve read slots. Of the
# multiplexer's output and its buffered copies, the one taken is the copy nearest to a given register
# input in the merge, so that the new load lies beside the logic that already reads the bit. Its
# polarity is read by case analysis with every entry holding one.
proc start_cells {net} {
    lsort -unique [lmap pin [get_fanin -to $net -startpoints_only] { get_full_name [get_cells -of_objects $pin] }]
}

proc lane_cells {lane pattern} {
    get_cells [string map [list LANE $lane] "u_lane\\\[LANE\\\].u_fifo.$pattern"]
}

proc set_register_case {cell value} {
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $pin lib_pin_name] eq "QN"} { set value [expr {1 - $value}] }
    set_case_analysis $value $pin
    return $pin
}

proc head_bit {lane bit reader} {
    set entries [lane_cells $lane "entry\\\[*\\\].entry_word\\\[$bit\\\]*"]
    set slots [lane_cells $lane "read_slot\\\[*\\\]*"]
    set wanted [lsort [lmap cell [concat $entries $slots] { get_full_name $cell }]]
    set first [get_pins -of_objects [lindex $entries 0] -filter "direction == output"]
    set copies {}
    foreach pin [get_fanout -from $first -levels 8] {
        if {[get_property $pin direction] ne "output"} continue
        set candidate [get_nets -of_objects $pin]
        if {[start_cells $candidate] eq $wanted} { lappend copies [get_full_name $candidate] }
    }
    set net {}
    for {set level 1} {$level <= 16 && $net eq {}} {incr level} {
        set found {}
        foreach pin [get_fanin -to $reader -levels $level] {
            set candidate [get_full_name [get_nets -of_objects $pin]]
            if {$candidate in $copies} { lappend found $candidate }
        }
        set net [lindex [lsort -unique $found] 0]
    }
    if {$net eq {}} { error "no copy of head bit $bit of lane $lane reaches [get_full_name $reader]" }

    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set cased [lmap cell $entries { set_register_case $cell 1 }]
    set values {}
    foreach selected [list [lindex $slots 0] [lindex $slots end]] {
        set slot_pins [lmap cell $slots { set_register_case $cell [expr {$cell eq $selected}] }]
        lappend values [sta::pin_sim_logic_value $driver]
        unset_case_analysis $slot_pins
    }
    unset_case_analysis $cased
    switch -- [lsort -unique $values] {
        1 { set inverted 0 }
        0 { set inverted 1 }
        default { error "head bit $bit of lane $lane on $net reads $values with every entry at one" }
    }
    puts "lane $lane head bit $bit: net $net of [llength [lsort -unique $copies]] copies[expr {$inverted ? ", inverted" : ""}]"
    return [list $net $inverted]
}

# The recorded lane differences go out of use. The loads of the register that marks them known read
# logic one, the value of its inverted output while they are unknown, and its scan path stays.
set known [get_cells u_merge.offsets_known*]
set known_net [get_nets -of_objects [get_pins -of_objects $known -filter "direction == output"]]
make_instance eco1_tie_differences TIEHIx1_ASAP7_75t_L
make_net eco1_differences_unknown
connect_pin eco1_differences_unknown eco1_tie_differences/H
foreach pin [get_pins -of_objects $known_net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "SI"} continue
    puts "tied: [get_full_name $pin]"
    disconnect_pin $known_net $pin
    connect_pin eco1_differences_unknown $pin
}

# one-word heads on all four lanes
# Four eof bits of one polarity meet in one gate: a NOR of the inverted bits, or an AND of the true ones.
set eof_nets {}
set polarities {}
foreach lane {0 1 2 3} {
    set reader [get_pins -of_objects [get_cells "u_merge.mismatch_drop\\\[$lane\\\]*"] -filter "lib_pin_name == D"]
    lassign [head_bit $lane 66 $reader] net inverted
    lappend eof_nets $net
    lappend polarities $inverted
}
switch -- [lsort -unique $polarities] {
    1 { set gate NOR4xp25_ASAP7_75t_L }
    0 { set gate AND4x1_ASAP7_75t_L }
    default { error "the eof bits of the four lanes come in both polarities" }
}
make_instance eco1_one_word_heads $gate
make_net eco1_one_word
connect_pin eco1_one_word eco1_one_word_heads/Y
foreach net $eof_nets input {A B C D} { connect_pin $net eco1_one_word_heads/$input }

# Four one-word heads are discarded on every lane while the lanes are not paired. The paired flag
# has only its inverted output.
set synced [get_cells u_merge.synced*]
set not_synced [get_nets -of_objects [get_pins -of_objects $synced -filter "direction == output"]]
if {[get_property [get_pins -of_objects $synced -filter "direction == output"] lib_pin_name] ne "QN"} {
    error "the paired flag has no inverted output"
}
foreach lane {0 1 2 3} {
    set drop [get_cells "u_merge.mismatch_drop\\\[$lane\\\]*"]
    set data [get_pins -of_objects $drop -filter "lib_pin_name == D"]
    set before [get_nets -of_objects $data]
    make_instance eco1_discard_$lane AO21x1_ASAP7_75t_L
    make_net eco1_discard_next_$lane
    connect_pin eco1_one_word eco1_discard_$lane/A1
    connect_pin [get_full_name $not_synced] eco1_discard_$lane/A2
    connect_pin [get_full_name $before] eco1_discard_$lane/B
    connect_pin eco1_discard_next_$lane eco1_discard_$lane/Y
    disconnect_pin $before $data
    connect_pin eco1_discard_next_$lane $data
}

# placement
# Each new cell starts at the mean place of the cells it connects, and the legalizer moves only the
# new cells, with every other one fixed where it is.
set block [ord::get_db_block]
set new_cells [lsort [lmap cell [get_cells eco1_*] { get_full_name $cell }]]
set changed_nets [list [get_full_name $known_net]]
foreach name $new_cells {
    foreach pin [get_pins -of_objects [get_cells $name]] { lappend changed_nets [get_full_name [get_nets -of_objects $pin]] }
}
set changed_nets [lsort -unique $changed_nets]
foreach name $new_cells {
    set xs {}
    set ys {}
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[$inst getName] eq $name || ![$inst isPlaced]} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set units [$block getDbUnitsPerMicron]
    set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $units}]
    set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $units}]
    place_inst -name $name -location [list $x $y]
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $new_cells [$inst getName]] < 0} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach name $new_cells {
    lassign [[$block findInst $name] getLocation] x y
    puts [format "placed %s (%s) at %.3f %.3f" $name [[[$block findInst $name] getMaster] getName] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
check_placement

# routing of the changed nets
# The wires of every net whose pins changed are taken out, and the routers lay them again around the
# rest of the routed design.
global_route -start_incremental
foreach name $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "nets rerouted: [llength $changed_nets]"
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $eco_dir/violations.rpt -verbose 1
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_clock_slack {slow fast}
foreach lane {0 1 2 3} {
    report_checks -through eco1_discard_$lane/Y -path_delay min_max -corner slow -format end
}

# repair of what the change touched
# The released design meets timing, so only paths through the change can fail. The routed repair
# also brings the rest of the design to the flow's margins, so it runs only on a violation.
set failing 0
foreach corner {slow fast} {
    foreach side {max min} {
        incr failing [llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 -group_path_count 100]]
    }
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "failing paths $failing, pins over limits $limits"
if {$failing || $limits} {
    source tools/routed_repair.tcl
    repair_on_routed_wires 0 0 $bottom $top $eco_dir/violations.rpt
}
puts "antenna violations [check_antennas -report_file $eco_dir/antennas.rpt]"

# fill and views
filler_placement $filler_cells
global_connect
check_placement
check_supplies
check_macros
check_endpoints
count_cells
write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $eco_dir/$design.v
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_clock_slack {slow fast}
