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
set used [lsort -unique [lmap {line name} [regexp -all -inline -line {^  spare (\S+)} $log] { set name }]]
set bits [lmap {line bit} [regexp -all -inline -line {^bit ([0-9]+):} $log] { set bit }]
set nets [lmap {line net} [regexp -all -inline -line {^changed net (\S+):} $log] { set net }]
if {![llength $used] || ![llength $bits]} { error "no changed cell in $::env(PICTURE_CHANGED_LOG)" }

# window around the changed cells with 3 um around them
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set names [concat $used [lmap bit $bits { string map {\\ {}} "u_regs.cfg_age_prescale\[$bit\]\$_DFFE_PP_" }]]
set boxes {}
set flops {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name ni $names} continue
    lappend boxes [$inst getBBox]
    if {$name ni $used} { lappend flops [string map {\\ ? [ ? ] ?} [$inst getName]] }
}
if {[llength $boxes] != [llength $names]} { error "found [llength $boxes] of the [llength $names] changed cells" }
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($units) - 3.0}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($units) - 3.0}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($units) + 3.0}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($units) + 3.0}]
set window [list $x0 $y0 $x1 $y1]

# the other cells of the spare groups in use
set groups [lsort -unique [lmap name $used { regsub {^(spare_[0-9]+)_.*$} $name {\1} }]]
set unused {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regsub {^(spare_[0-9]+)_.*$} $name {\1} group] && $group in $groups && $name ni $used} { lappend unused $name }
}

proc draw_picture {directory window used unused flops nets} {
    # groups: 1 yellow the changed registers, 4 red the spares in use, 5 dark green the group's
    # other spares, 2 cyan the changed nets; a cell in two groups would blend their colours
    foreach flop $flops {
        if {[select -type Inst -name $flop -highlight 1] == 0} { error "no instance matches $flop" }
    }
    foreach name $used { select -type Inst -name $name -highlight 4 }
    foreach name $unused { select -type Inst -name $name -highlight 5 }
    foreach net $nets { select -type Net -name $net -highlight 2 }
    gui::clear_selections
    foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock {Instances/Physical/Fill cell} Misc/Instances/Names
            Misc/Instances/Pins Misc/Instances/Blockages} {
        gui::set_display_controls $control visible false
    }
    save_image -area $window -resolution 0.02 $directory/eco2_window.png
    gui::hide
}

gui::show [list draw_picture $::env(PICTURE_DIR) $window $used $unused $flops $nets] false
