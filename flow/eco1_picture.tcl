set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# window around the cells of the ECO
# The window is 24 x 14 um, centred on the mean place of the new cells.
set block [ord::get_db_block]
set dbu_per_micron [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
if {![llength $xs]} { error "no cell of the ECO in $::env(PICTURE_DEF)" }
set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu_per_micron}]
set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu_per_micron}]
set window [list [expr {$x - 12.0}] [expr {$y - 7.0}] [expr {$x + 12.0}] [expr {$y + 7.0}]]

proc draw_picture {directory window} {
    # groups by instance name: 4 red, 6 purple, 0 green
    foreach {group pattern} {
        6 {u_merge.*}
        0 {u_lane*.u_fifo.*}
        4 {eco1_*}
    } {
        if {[select -type Inst -name $pattern -highlight $group] == 0} {
            error "no instance matches $pattern"
        }
    }
    gui::clear_selections
    foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock {Instances/Physical/Fill cell} Misc/Instances/Names
            Misc/Instances/Pins Misc/Instances/Blockages} {
        gui::set_display_controls $control visible false
    }
    save_image -area $window -resolution 0.04 $directory/eco1_window.png
    gui::hide
}

gui::show [list draw_picture $::env(PICTURE_DIR) $window] false
