set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# changed registers and the spares that drive them, as the ECO's log names them
set log [read [open $::env(PICTURE_CHANGED_LOG)]]
set used [lsort -unique [regexp -all -inline -line {^  spare (\S+)} $log]]
set used [lmap {line name} $used { set name }]
set bits [lmap {line bit} [regexp -all -inline -line {^bit ([0-9]+):} $log] { set bit }]
set nets [lmap {line net} [regexp -all -inline -line {^changed net (\S+):} $log] { set net }]
if {![llength $used] || ![llength $bits]} { error "no changed cell in $::env(PICTURE_CHANGED_LOG)" }

# window around the changed cells with 3 um around them
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set names [concat $used [lmap bit $bits { string map {\\ {}} "u_regs.cfg_age_prescale\[$bit\]\$_DFFE_PP_" }]]
set boxes {}
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] in $names} { lappend boxes [$inst getBBox] }
}
if {[llength $boxes] != [llength $names]} { error "found [llength $boxes] of the [llength $names] changed cells" }
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($units) - 3.0}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($units) - 3.0}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($units) + 3.0}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($units) + 3.0}]
set window [list $x0 $y0 $x1 $y1]

proc draw_picture {directory window used bits nets} {
    # groups: 6 purple the register file, 5 dark green the group's unused spares, 4 red the spares in
    # use, 1 yellow the changed registers, 3 magenta the changed nets
    select -type Inst -name {u_regs.*} -highlight 6
    select -type Inst -name {spare_*} -highlight 5
    foreach name $used { select -type Inst -name $name -highlight 4 }
    foreach bit $bits { select -type Inst -name "u_regs.cfg_age_prescale\\\[$bit\\\]*" -highlight 1 }
    foreach net $nets { select -type Net -name $net -highlight 3 }
    gui::clear_selections
    foreach control {Nets/Power Nets/Ground Nets/Clock {Instances/Physical/Fill cell} Misc/Instances/Names
            Misc/Instances/Pins Misc/Instances/Blockages} {
        gui::set_display_controls $control visible false
    }
    save_image -area $window -resolution 0.02 $directory/eco2_window.png
    gui::hide
}

gui::show [list draw_picture $::env(PICTURE_DIR) $window $used $bits $nets] false
