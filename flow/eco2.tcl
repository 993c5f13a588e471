source flow/settings.tcl
source flow/common.tcl

read_corner_views {slow fast}
read_db $::env(ECO2_BASE)/$design.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform/setRC.tcl
set eco_dir $::env(ECO2_DIR)
file mkdir $eco_dir
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# reset values of AGE_PRESCALE
set old_reset 1000
set new_reset 1200
set register u_regs.cfg_age_prescale
set width 16

proc register_bit {bit} {
    global register
    set cells [get_cells "${register}\\\[$bit\\\]*"]
    if {[llength $cells] != 1} { error "bit $bit of $register matches [llength $cells] cells" }
    return $cells
}

proc data_pin {bit} { get_pins -of_objects [register_bit $bit] -filter "lib_pin_name == D" }

proc microns {value} { format %.3f [expr {$value / double($::units)}] }

proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set layers {}
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [$via getBoxes] { lappend layers [[$box getTechLayer] getName] }
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    odb::delete_dbWireShapeItr $shapes
    odb::delete_dbShape $shape
    return [lsort -unique $layers]
}

# reset polarity
# The core reset reaches the register through buffers and inverters from the reset synchronizer's
# last stage. Its asserted level is the value of that stage's output for which every data pin of the
# register reads the old reset value by constant propagation.
set reset_cell [get_cells u_core_reset.reset_out*]
if {[llength $reset_cell] != 1} { error "no single core reset register" }
set reset_pin [get_pins -of_objects $reset_cell -filter "direction == output"]
proc data_values {} {
    global width
    set values {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend values [sta::pin_sim_logic_value [data_pin $bit]]
    }
    return $values
}
proc expected_values {value} {
    global width
    set values {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend values [expr {($value >> $bit) & 1}] }
    return $values
}
set asserted {}
foreach level {0 1} {
    set_case_analysis $level $reset_pin
    if {[data_values] eq [expected_values $old_reset]} { lappend asserted $level }
    unset_case_analysis $reset_pin
}
if {[llength $asserted] != 1} { error "the register's reset value $old_reset is seen at reset levels {$asserted}" }
puts "core reset asserted with [get_full_name $reset_pin] at $asserted"

# copies of the reset
# Every net that the reset register's output reaches through buffers and inverters, with the reset's
# value on it when asserted.
set copies [dict create [[$block findNet [get_full_name [get_nets -of_objects $reset_pin]]] getName] $asserted]
set pending [dict keys $copies]
while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set value [dict get $copies $name]
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
            set next $value
        } elseif {[string match INV* $master]} {
            set next [expr {1 - $value}]
        } else {
            continue
        }
        foreach other [[$iterm getInst] getITerms] {
            if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
            set out [[$other getNet] getName]
            if {![dict exists $copies $out]} {
                dict set copies $out $next
                lappend pending $out
            }
        }
    }
}
puts "reset copies [dict size $copies]"

# changed bits
set changes {}
for {set bit 0} {$bit < $width} {incr bit} {
    set before [expr {($old_reset >> $bit) & 1}]
    set after [expr {($new_reset >> $bit) & 1}]
    if {$before != $after} { lappend changes $bit $after }
}
puts "bits changed: [join [lmap {bit after} $changes { format "%d (%d to %d)" $bit [expr {1 - $after}] $after }] {, }]"

# spare groups, nearest first to the mean place of the changed registers
set xs {}
set ys {}
foreach {bit after} $changes {
    lassign [[$block findInst [plain_name [sta::sta_to_db_inst [register_bit $bit]]]] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_tie_low$} [$inst getName] -> group]} continue
    lassign [$inst getLocation] x y
    lappend groups [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $group $x $y]
}
set groups [lsort -integer -index 0 $groups]
if {![llength $groups]} { error "the database has no spare groups" }

# A reset value of 0 is forced by an AND with the negated reset, a value of 1 by an OR with the
# reset. The AND takes a complex gate with its unused inputs left on the group's low tie, or a NAND
# and an inverter; the OR takes a NOR and an inverter, or a NAND with both inputs joined as the
# inverter. Each form lists its cells in order, with the role of each input that it takes: the
# present data, the group's negated or asserted reset, or the output of the cell before.
set forms [dict create \
    0 {{{or_and {A1 data B reset_n}}} {{and_or {A1 data A2 reset_n}}} {{mux {A1 data A2 reset_n}}}
       {{nand_0 {A data B reset_n}} {mux_select {A before}}} {{nand_1 {A data B reset_n}} {mux_select {A before}}}} \
    1 {{{nor_0 {A data B reset}} {inv_0 {A before}}} {{nor_1 {A data B reset}} {inv_0 {A before}}}
       {{nor_0 {A data B reset}} {nand_0 {A before B before}}} {{nor_1 {A data B reset}} {nand_1 {A before B before}}}}]

# The gates of a group read the reset from a copy of their own: the group's buffer takes the nearest
# copy of the core reset, so that its driver, often a delay cell of the hold repair, gains one load,
# and one inverter of the group gives the asserted level.
set group_buffer buf
set group_inverter inv_1

proc spare {group kind} {
    set inst [[ord::get_db_block] findInst spare_${group}_$kind]
    if {$inst eq "NULL"} { error "spare group $group has no $kind" }
    return $inst
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    error "[$inst getName] has no output"
}
proc spare_free {inst} { expr {[[output_iterm $inst] getNet] eq "NULL"} }

# nearest reset copy of the polarity wanted whose wires lie on the layers that the change may touch
set low_layers [split $::env(ECO2_LAYERS) ,]
proc nearest_copy {level x y} {
    global copies low_layers block
    set best {}
    dict for {name value} $copies {
        if {$value != $level} continue
        set net [$block findNet $name]
        set layers [wire_layers $net]
        if {![llength $layers]} continue
        set high 0
        foreach layer $layers { if {$layer ni $low_layers} { set high 1 } }
        if {$high} continue
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $name] }
        }
    }
    if {![llength $best]} { error "no copy of the reset at level $level runs on $low_layers only" }
    return [lindex $best 1]
}

# plan and reconnection
proc join_pin {iterm net} {
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_touch
    }
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_touch
    $inst setDoNotTouch $touch
}
proc net_layers_text {net} { join [wire_layers $net] { } }
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    lappend ::changed_nets $name
    return $net
}

# the group's own reset nets, made on first use
set group_resets [dict create]
proc group_reset {group} {
    global group_resets group_buffer group_inverter gx gy
    if {[dict exists $group_resets $group]} { return [dict get $group_resets $group] }
    set copy [[ord::get_db_block] findNet [nearest_copy 0 $gx $gy]]
    set negated [new_net eco2_reset_n_$group]
    set asserted [new_net eco2_reset_$group]
    join_pin [[spare $group $group_buffer] findITerm A] $copy
    join_pin [output_iterm [spare $group $group_buffer]] $negated
    join_pin [[spare $group $group_inverter] findITerm A] $negated
    join_pin [output_iterm [spare $group $group_inverter]] $asserted
    lappend ::changed_nets [$copy getName] spare_${group}_low
    foreach kind [list $group_buffer $group_inverter] {
        set cell [spare $group $kind]
        lassign [$cell getLocation] cx cy
        puts [format "  spare %s (%s) at %s %s, the group's reset" [$cell getName] [[$cell getMaster] getName] \
            [microns $cx] [microns $cy]]
        lappend ::new_cells [$cell getName]
    }
    puts "group $group: reset copy [$copy getName] ([net_layers_text $copy]), [llength [$copy getITerms]] pins, into [[spare $group $group_buffer] getName] and [[spare $group $group_inverter] getName]"
    dict set group_resets $group [list $negated $asserted]
    return [list $negated $asserted]
}

set changed_nets {}
set new_cells {}
set present [dict create]
foreach {bit after} $changes {
    set flop [sta::sta_to_db_inst [register_bit $bit]]
    set data_iterm [$flop findITerm D]
    set old_net [$data_iterm getNet]
    dict set present $bit [get_pins -of_objects [get_nets [$old_net getName]] -filter "direction == output"]
    lassign [$flop getLocation] fx fy
    puts "bit $bit: [$flop getName] at [microns $fx] [microns $fy], D on [$old_net getName] ([net_layers_text $old_net])"
    foreach cell [get_fanin -to [data_pin $bit] -only_cells -levels 2] {
        if {[get_full_name $cell] eq [get_full_name [register_bit $bit]]} continue
        puts "  cone: [get_full_name $cell] [get_property $cell ref_name]"
    }

    # the nearest group with a free form, and its own reset cells free or made
    set chosen {}
    foreach entry $groups {
        lassign $entry distance group gx gy
        if {![dict exists $group_resets $group] &&
            !([spare_free [spare $group $group_buffer]] && [spare_free [spare $group $group_inverter]])} continue
        foreach form [dict get $forms $after] {
            set free 1
            foreach step $form { if {![spare_free [spare $group [lindex $step 0]]]} { set free 0 } }
            if {$free} {
                set chosen $form
                break
            }
        }
        if {[llength $chosen]} break
    }
    if {![llength $chosen]} { error "no spare group has a free form for bit $bit" }

    lassign [group_reset $group] group_reset_n group_reset
    set before {}
    set cells {}
    foreach step $chosen {
        lassign $step kind inputs
        set inst [spare $group $kind]
        set roles [dict create data $old_net reset_n $group_reset_n reset $group_reset before $before]
        foreach {pin role} $inputs { join_pin [$inst findITerm $pin] [dict get $roles $role] }
        if {$step eq [lindex $chosen end]} {
            set before [new_net eco2_age_prescale_$bit]
        } else {
            set before [new_net eco2_age_prescale_${bit}_[llength $cells]]
        }
        join_pin [output_iterm $inst] $before
        lappend cells $inst
    }
    join_pin $data_iterm $before
    foreach cell $cells {
        lassign [$cell getLocation] cx cy
        puts [format "  spare %s (%s) at %s %s, %s um from the flop" [$cell getName] [[$cell getMaster] getName] \
            [microns $cx] [microns $cy] [microns [expr {abs($cx - $fx) + abs($cy - $fy)}]]]
        lappend new_cells [$cell getName]
    }
    lappend changed_nets [$old_net getName]
}
set changed_nets [lsort -unique $changed_nets]

# a planted fault, for the check's own test: one spare input moves from the low tie to the high one
if {[setting ECO2_FAULT ""] eq "tie"} {
    set planted [spare [lindex [dict keys $group_resets] 0] or_and]
    join_pin [$planted findITerm A2] [$block findNet [string map {_or_and _high} [$planted getName]]]
    puts "planted fault: [$planted getName] A2 on the high tie"
}

# check of the new function
# With the reset asserted every data pin reads the new reset value. With it released, each changed
# register's data pin follows its present data net, held at 0 and then at 1.
set_case_analysis $asserted $reset_pin
set values [data_values]
unset_case_analysis $reset_pin
if {$values ne [expected_values $new_reset]} {
    error "with the reset asserted the data pins read {$values}, not the bits of $new_reset"
}
puts "with the reset asserted the data pins read $new_reset"
set_case_analysis [expr {1 - $asserted}] $reset_pin
foreach {bit after} $changes {
    set driver [dict get $present $bit]
    foreach level {0 1} {
        set_case_analysis $level $driver
        set value [sta::pin_sim_logic_value [data_pin $bit]]
        unset_case_analysis $driver
        if {$value ne $level} {
            error "with the reset released and [get_full_name $driver] at $level, bit $bit reads $value"
        }
    }
}
unset_case_analysis $reset_pin
puts "with the reset released the data pins follow their present data nets"

# no input left open
foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { error "$name input [[$iterm getMTerm] getName] is open" }
    }
}

# wires of the changed nets
foreach name $changed_nets {
    set net [$block findNet $name]
    puts "changed net $name: [llength [$net getITerms]] pins, was on [net_layers_text $net]"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "nets to route: [llength $changed_nets]"
set out [open $eco_dir/changed_nets.txt w]
puts $out [join $changed_nets \n]
close $out
write_def $eco_dir/patched.def
