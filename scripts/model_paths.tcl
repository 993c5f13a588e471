source flow/settings.tcl
source flow/common.tcl
source scripts/timing_views.tcl

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set side $::env(PATHS_SIDE)
set views $build/views
set out $::env(PATHS_DIR)
set model ${design}_${mode}_$corner
file mkdir $out

# the routed block
if {$side eq "block"} {
    set parasitics [read_timing_views $corner $build/final/$design.odb $views/$mode.sdc]
    puts "block at [corner_label $corner] in $mode mode, parasitics $parasitics"
}

# the top's view of the block
# One instance of the abstract in a wrapper whose ports carry the block's port names, with the
# timing model as the block's only Liberty.
if {$side eq "model"} {
    define_corners $corner
    read_lef $tech_lef
    read_lef $views/$design.lef
    read_liberty -corner $corner $views/$model.lib

    set master [[ord::get_db] findMaster $design]
    set widths {}
    set directions {}
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        lappend lef_pins $name
        set bit -1
        if {![regexp {^(.*)\[(\d+)\]$} $name -> name bit]} { set name $name }
        set top [expr {[dict exists $widths $name] ? max([dict get $widths $name], $bit) : $bit}]
        dict set widths $name $top
        dict set directions $name [string tolower [$mterm getIoType]]
    }

    set model_pins [lmap pin [get_lib_pins $model/$design/*] { get_name $pin }]
    set missing [lmap pin $lef_pins { expr {$pin in $model_pins ? [continue] : $pin} }]
    set extra [lmap pin $model_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
    if {[llength $missing] || [llength $extra]} {
        error "the model and the abstract differ: [llength $missing] pins only in the LEF ([lrange $missing 0 9]),\
            [llength $extra] only in the model ([lrange $extra 0 9])"
    }
    puts "model $model and abstract agree on [llength $lef_pins] signal pins"

    set wrapper $out/wrapper.v
    set file [open $wrapper w]
    puts $file "module wrapper ([join [dict keys $widths] {, }]);"
    dict for {name top} $widths {
        set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
        puts $file "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
    puts $file "  $design u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design wrapper

    # The crossings and the macro derates name cells inside the block, which the top does not see.
    set port_sdc $out/${mode}_ports.sdc
    set file [open $port_sdc w]
    foreach line [split [read [open $views/$mode.sdc]] \n] {
        if {[string match "source constraints/crossings.sdc" $line] || [string match *fakeram* $line]} continue
        puts $file $line
    }
    close $file
    set ::clock_tree_built 1
    read_constraints $port_sdc
    puts "model $model in a wrapper at [corner_label $corner] in $mode mode"
}

# port paths
# Each row is the worst path of its group. The arrival is taken at the port, at the end of an output
# path and at the start of an input path.
set outputs {direction == output}
set groups [list \
    "lane input" from [get_ports {rx_data*[*] rx_ctrl*[*]}] \
    "egress output" to [get_ports {eg_*} -filter $outputs] \
    "ready input" from [get_ports {eg_ready sd_ready}] \
    "ring input" from [get_ports {ring_in_*}] \
    "ring output" to [get_ports {ring_out_*}] \
    "reset input" from [get_ports {core_rst_n}] \
    "scan input" from [get_ports {scan_in[*]}] \
    "scan output" to [get_ports {scan_out[*]}]]

foreach {label direction ports} $groups {
    if {![llength $ports]} { error "no ports for $label" }
    foreach check {max min} {
        set ends [find_timing_paths -$direction $ports -path_delay $check -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts "path $mode $corner $side {$label} $check none"
            continue
        }
        set worst [lindex [lsort -real -command {apply {{a b} {
            expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
        }}} $ends] 0]
        set points [get_property $worst points]
        set port_point [lindex $points [expr {$direction eq "from" ? 0 : "end"}]]
        set port [get_full_name [get_property $port_point pin]]
        set port_arrival [get_property $port_point arrival]
        set reference [get_property $worst endpoint_clock_pin]
        set reference [expr {$reference eq "NULL" || $reference eq "" ? "-" : [get_full_name $reference]}]
        puts [format "path %s %s %s {%s} %s %.1f %s %.1f %s" $mode $corner $side $label $check \
            [get_property $worst slack] $port $port_arrival $reference]
    }
}
