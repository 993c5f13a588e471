source flow/settings.tcl
source flow/common.tcl

read_views
read_def $::env(CONGESTION_DEF)
set block [ord::get_db_block]

# global routing as the stage routes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100

# the macro row's west end to the east edge, where every pin channel lies
set dbu [$block getDbUnitsPerMicron]
set west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_buffer.* [plain_name $inst]]} {
        set west [expr {min($west, [[$inst getBBox] xMin])}]
    }
}

proc draw_congestion {directory west dbu} {
    foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock {Instances/Physical/Fill cell}
            Misc/Instances/Names Misc/Instances/Pins} {
        gui::set_display_controls $control visible false
    }
    gui::set_heatmap Routing rebuild
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    gui::dump_heatmap Routing $directory/congestion.csv
    save_image -resolution 0.25 $directory/congestion_die.png
    set die [[ord::get_db_block] getDieArea]
    set area [list [expr {$west / double($dbu) - 25.0}] 40.0 [expr {[$die xMax] / double($dbu)}] \
        [expr {[$die yMax] / double($dbu)}]]
    save_image -area $area -resolution 0.12 $directory/congestion_row.png
    gui::hide
}

gui::show [list draw_congestion $::env(CONGESTION_DIR) $west $dbu] false
