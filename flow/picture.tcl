set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/[expr {[info exists ::env(BUFFER_MACRO)] ? $::env(BUFFER_MACRO) : "fakeram_256x128"}].lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# south edge windows
# A register row is under a pixel high in the whole die, so two windows of 40 x 15 um are drawn as
# well, centred where the lanes meet eg_ and where eg_ meets sd_.
set block [ord::get_db_block]
proc pin_span {block pattern} {
    set xs {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend xs [[[lindex [$bterm getBPins] 0] getBBox] xCenter]
        }
    }
    if {![llength $xs]} { error "no pins match $pattern" }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
set dbu_per_micron [$block getDbUnitsPerMicron]
set lane_end [lindex [pin_span $block rx_*] 1]
set egress [pin_span $block eg_*]
set descriptor_start [lindex [pin_span $block sd_*] 0]
set windows {}
foreach boundary [list [expr {($lane_end + [lindex $egress 0]) / 2}] [expr {([lindex $egress 1] + $descriptor_start) / 2}]] {
    set left [expr {$boundary / $dbu_per_micron - 20.0}]
    lappend windows [list $left -1.0 [expr {$left + 40.0}] 14.0]
}

# Selections and display controls exist only while the viewer's window does, so the drawing runs
# inside gui::show and gui::hide hands control back.
proc draw_picture {directory windows} {
    # groups by instance name
    # The viewer fixes each group's colour: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 5 dark green, 6 purple,
    # 7 blue.
    foreach {group pattern} {
        7 {u_buffer.u_bank*.u_macro}
        3 {u_tracker.u_context_*.u_macro}
        0 {u_lane*.u_fifo.*}
        6 {u_walker.*}
        6 {u_merge.*}
        1 {u_lane*.u_capture.*}
        4 {u_emitter.eg_*}
        2 {u_emitter.sd_*}
    } {
        if {[select -type Inst -name $pattern -highlight $group] == 0} {
            error "no instance matches $pattern"
        }
    }
    # spare cells, in a layout that has them
    select -type Inst -name {spare_*} -highlight 5
    gui::clear_selections

    # cells only
    foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock {Instances/Physical/Fill cell}
            Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages} {
        gui::set_display_controls $control visible false
    }
    save_image -resolution 0.1 $directory/picture_die.png

    # windows with the port pins
    gui::set_display_controls Nets/Signal visible true
    gui::set_display_controls {Shape Types/Routing/Segments} visible false
    gui::set_display_controls {Shape Types/Routing/Vias} visible false
    foreach window $windows name {lane_egress egress_descriptor} {
        save_image -area $window -resolution 0.05 $directory/picture_$name.png
    }
    gui::hide
}

gui::show [list draw_picture $::env(PICTURE_DIR) $windows] false
