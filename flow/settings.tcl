set design mataura_fhp
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
# a setting that the build may give in the environment
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
# a buffer bank is two 256x128 macros in the release, one 256x256 macro in the derivative
set buffer_macro [setting BUFFER_MACRO fakeram_256x128]
set macro_lefs [list $platform/lef/$buffer_macro.lef $platform/lef/fakeram_256x64.lef]
set slow_libs {}
foreach vt {LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
lappend slow_libs $platform/lib/NLDM/$buffer_macro.lib $platform/lib/NLDM/fakeram_256x64.lib
# functional constraints: the block's, or a grade's that make names
set func_sdc constraints/func.sdc
if {[info exists ::env(FUNC_CONSTRAINTS)] && $::env(FUNC_CONSTRAINTS) ne ""} { set func_sdc $::env(FUNC_CONSTRAINTS) }

# floorplan
set utilisation 0.54
set aspect_ratio 2.2

# The core keeps the outline that 54 percent gave the netlist at RTL freeze, so that
# later changes to the netlist move the utilisation and not the block's size.
set frozen_core {306.936 139.590}
set core_margin 1.08
set macro_halo 2.0
# The release's macro pairs face each other across one channel. Each of the derivative's macros has
# its pins alone on a channel to its west, wider for the one macro's 523 pins (specification, section
# Derivative with 256x256 buffer macros).
set bank_channel [expr {$buffer_macro eq "fakeram_256x128" ? 14.04 : 18.90}]
# BUFFER_PAIRS=1 mirrors the derivative's banks in pairs onto channels twice as wide, a trial floorplan
set buffer_pairs [setting BUFFER_PAIRS 0]
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L

# growth over the synthesised area
# One buffer of the tree for every 16 clock sinks, and a tenth of the logic for repair.
set clock_sinks_per_buffer 16
set clock_buffer BUFx4_ASAP7_75t_L
set repair_growth 0.10

# pins
set pin_layer M5
set pin_depth 0.6
set north_pin_pitch 0.432

# scan
# Synchronizer stages are not scanned, so a chain never ends on one.
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$}
set scan_unscanned {*_sync.stage*}
set core_chain_limit 600
set first_core_chain 5
# SCAN_ORDER_BY_LEAF=1 orders each chain by clock leaf once the trees stand (flow/scan_order.tcl);
# the release keeps the placement order.
set scan_order_by_leaf [setting SCAN_ORDER_BY_LEAF 0]

# routing and power grid
set signal_layers M2-M7
set mesh_layers {M8 M9}
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 21.6 -offset 2.7}
set strap_m7 {-width 0.544 -spacing 0.192 -pitch 25.0 -offset 12.5}
# The mesh is fed only at the bumps. M9 at 12.5 um puts a strap of each rail wholly under every pad,
# and M8 at 6.25 um feeds each macro's M7 straps at several points.
set mesh_lower {-width 1.6 -spacing 1.525 -pitch 6.25 -offset 2.0}
set mesh_upper {-width 1.6 -spacing 1.525 -pitch 12.5 -offset 1.0}
set macro_strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6}
set macro_strap_m6 {-width 0.288 -spacing 0.096 -pitch 4.8 -offset 1.2}
set macro_strap_m7 {-width 0.544 -spacing 0.192 -pitch 8.0 -offset 3.0}

# supply bumps
# Each rail has bumps 50 um apart, and the two rails alternate every 25 um along x. The lattice is
# held to the die's lower left corner, as are the M9 straps, so the sources move only where the
# outline gains or loses a column or row of bumps.
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin {11.0 18.0}

# placement
set place_density 0.50
# Each synchronizer's two stages side by side before legalisation: off in the release, on in the
# 1.2 GHz grade, whose make sets SYNC_PAIRS_ADJACENT=1.
set sync_pairs_adjacent 0
if {[info exists ::env(SYNC_PAIRS_ADJACENT)] && $::env(SYNC_PAIRS_ADJACENT) ne ""} {
    set sync_pairs_adjacent $::env(SYNC_PAIRS_ADJACENT)
}
set escape_band 6.0
set port_register_reach 5.0
set escape_density 35
set lane_region_density 0.6
set lane_region_gap 1.0

# spare cells
# SPARE_CELLS=1 adds the groups of flow/spares.tcl after global placement; the release has none.
# The kit has no multiplexer cell, so a group's multiplexer is an and-or gate with an inverter for
# its select.
set spare_cells [setting SPARE_CELLS 0]
set spare_grid_pitch_x 36.0
set spare_grid_pitch_y 30.0
# A grid point keeps its group only with this many registers in the 30 um square of bins around it.
set spare_reach 10.0
set spare_least_registers 50
set spare_units_denser {u_walker u_tracker u_merge u_emitter}
set spare_groups_per_unit 6
set spare_group_cells {
    tie_low TIELOx1_ASAP7_75t_L tie_high TIEHIx1_ASAP7_75t_L
    inv_0 INVx2_ASAP7_75t_L inv_1 INVx2_ASAP7_75t_L
    nand_0 NAND2xp5_ASAP7_75t_L nand_1 NAND2xp5_ASAP7_75t_L
    nor_0 NOR2xp33_ASAP7_75t_L nor_1 NOR2xp33_ASAP7_75t_L
    and_or AO21x1_ASAP7_75t_L or_and OA21x2_ASAP7_75t_L
    mux AO22x1_ASAP7_75t_L mux_select INVx1_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L flop DFFASRHQNx1_ASAP7_75t_L
}

# clock tree
set clock_wire_layer M5
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer BUFx8_ASAP7_75t_L
# The builder spends the skew it is allowed on timing. At 60 ps the routed core clock spread
# reached 71 ps of the 80 ps target.
set clock_max_skew 40

# timing corners
# The macros have a typical view only, which both corners read.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set corner_libs [dict create slow $slow_libs fast $fast_libs]

# port buffers
set port_buffer BUFx2_ASAP7_75t_L
# A port whose net already meets a placement repair buffer or delay cell gets no new buffer, and the
# clock tree stage's repair may then remove that one. PORT_REPEATERS_HELD=1 holds it as well; the
# releases keep their layouts without it.
set port_repeaters_held [setting PORT_REPEATERS_HELD 0]

# lane clock trees
set lane_root_buffer BUFx12f_ASAP7_75t_L
set lane_trunk_buffer BUFx6f_ASAP7_75t_L
set lane_leaf_buffer BUFx12f_ASAP7_75t_L
set lane_leaf_size 36
set lane_leaf_span 20
set lane_gate_cell ICGx5_ASAP7_75t_L

# timing repair
# Hold margins of the clock tree, global route and routed repairs, and of the routed shift repair.
# The release keeps 15 ps at every stage and 5 ps in shift. A build may set its own (HOLD_MARGIN_CTS,
# HOLD_MARGIN_GROUTE, HOLD_MARGIN_ROUTE, HOLD_MARGIN_SHIFT), as the 1.2 GHz grade does from the
# measured gap between each stage's timer and sign-off.
set setup_margin 0
set hold_margin_cts [setting HOLD_MARGIN_CTS 15]
set hold_margin_groute [setting HOLD_MARGIN_GROUTE 15]
set hold_margin_route [setting HOLD_MARGIN_ROUTE 15]
# The routed functional repair read FF hold within 1 ps of sign-off, so the shift mode, whose paths
# that mode already covers, only mends what misses by more than a small margin.
set shift_hold_margin [setting HOLD_MARGIN_SHIFT 5]

# global routing
set clock_layers M4-M7
# M4 and M6 carry the east-west wires below the bank row, where the stock 0.25 left 24 gcells one
# track over capacity at the bank channel mouths.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.25 M6 0.15 M7 0.25}

# detailed routing and fill
set filler_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform/rcx_patterns.rules
