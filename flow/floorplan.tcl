source flow/settings.tcl
source flow/common.tcl

read_views
read_verilog $build/synth/$design.v
link_design $design
read_constraints $func_sdc
check_crossings

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc area_um2 {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# synthesised area and growth
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set clock_sinks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        incr clock_sinks
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[$master isSequential]} { incr clock_sinks }
    if {[regexp $scan_flop_pattern [$master getName] -> drive vt] && ![string match $scan_unscanned [plain_name $inst]]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [area_um2 $twin] - [area_um2 $master]}]
    }
}
set tree_growth [expr {ceil(double($clock_sinks) / $clock_sinks_per_buffer) * [area_um2 [$db findMaster $clock_buffer]]}]
set logic_area [expr {($cell_area + $scan_growth) * (1 + $repair_growth) + $tree_growth}]
set core_area [expr {($logic_area + $macro_area) / $utilisation}]
puts [format "synthesised cells %.0f um2, scan %.0f, clock tree %.0f, repair %.0f, macros %.0f, core %.0f um2" \
    $cell_area $scan_growth $tree_growth [expr {($cell_area + $scan_growth) * $repair_growth}] $macro_area $core_area]

# outline
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set sized_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set sized_height [expr {ceil($core_area / $sized_width / $row_height) * $row_height}]
puts [format "core at %.0f%% would be %.3f x %.3f um" [expr {100 * $utilisation}] $sized_width $sized_height]
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
source $platform/openRoad/make_tracks.tcl

# macros
# The macros' pins sit on M4 from 0.060 every 0.288 um (256x128) or 0.144 um (256x256), so a macro whose y
# is a multiple of 0.048 has its pins on the M4 tracks.
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
proc on_grid {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain_name $inst]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] instances of $master match $pattern" }
    return [lindex $found 0]
}

set buffer_master [$db findMaster $buffer_macro]
set buffer_width [um [$buffer_master getWidth]]
set buffer_height [um [$buffer_master getHeight]]
set buffer_y [on_grid [expr {$core_top - $buffer_height}] 0.048]
set east [on_grid $core_right $site_width]
set channels {}
foreach bank {3 2 1 0} {
    if {$buffer_macro eq "fakeram_256x128"} {
        set high [find_macro fakeram_256x128 "u_buffer.u_bank\\\[$bank\\\].u_high*"]
        set low [find_macro fakeram_256x128 "u_buffer.u_bank\\\[$bank\\\].u_low*"]
        set high_x [expr {$east - $buffer_width}]
        set low_x [expr {$high_x - $bank_channel - $buffer_width}]
        place_macro -macro_name [$high getName] -location [list $high_x $buffer_y] -orientation R0 -exact
        place_macro -macro_name [$low getName] -location [list $low_x $buffer_y] -orientation MY -exact
        lappend channels [list [expr {$low_x + $buffer_width}] $buffer_y $high_x [expr {$buffer_y + $buffer_height}]]
        set east $low_x
        continue
    }

    # derivative: one macro a bank, pins west onto its own channel
    set macro [find_macro $buffer_macro "u_buffer.u_bank\\\[$bank\\\].*"]
    set macro_x [expr {$east - $buffer_width}]
    if {$buffer_pairs && $bank % 2 == 0} {
        # trial floorplan: banks 2 and 0 mirrored onto the channel of banks 3 and 1
        place_macro -macro_name [$macro getName] -location [list $macro_x $buffer_y] -orientation MY -exact
        set east $macro_x
        continue
    }
    place_macro -macro_name [$macro getName] -location [list $macro_x $buffer_y] -orientation R0 -exact
    set east [on_grid [expr {$macro_x - $bank_channel * ($buffer_pairs ? 2 : 1)}] $site_width]
    lappend channels [list $east $buffer_y $macro_x [expr {$buffer_y + $buffer_height}]]
}

set context_master [$db findMaster fakeram_256x64]
set context_height [um [$context_master getHeight]]
set context_high_y [on_grid [expr {$core_top - $context_height}] 0.048]
place_macro -macro_name [[find_macro fakeram_256x64 "u_tracker.u_context_high*"] getName] \
    -location [list $core_left $context_high_y] -orientation MY -exact
place_macro -macro_name [[find_macro fakeram_256x64 "u_tracker.u_context_low*"] getName] \
    -location [list $core_left [expr {$context_high_y - $context_height}]] -orientation MY -exact
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
check_macros

# bank channels
# Soft blockages keep the global placer out of the channels, while repair and the tree may still use them.
foreach channel $channels {
    create_blockage -region $channel -soft
}

source flow/pins.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/power_grid.tcl
source flow/scan_swap.tcl

# utilisation
set placed_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { set placed_area [expr {$placed_area + [area_um2 [$inst getMaster]]}] }
}
set core_area_um2 [expr {$core_width * $core_height}]
puts [format "utilisation %.1f%% with the growth estimate, %.1f%% as placed now" \
    [expr {100 * ($placed_area + ($cell_area + $scan_growth) * $repair_growth + $tree_growth + $macro_area) / $core_area_um2}] \
    [expr {100 * ($placed_area + $macro_area) / $core_area_um2}]]

check_supplies
file mkdir $build/floorplan
write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
