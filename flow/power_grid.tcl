add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, straps and mesh
define_pdn_grid -name core -voltage_domains Core -pins [lindex $mesh_layers 1]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5 -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 {*}$strap_m6 -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 {*}$strap_m7 -extend_to_core_ring
add_pdn_stripe -grid core -layer [lindex $mesh_layers 0] {*}$mesh_lower -extend_to_core_ring
add_pdn_stripe -grid core -layer [lindex $mesh_layers 1] {*}$mesh_upper -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Sparse M7 straps carry the mesh down layer by layer. A stack from M5 straight to M8 left M6 pads
# wider than the M6 width rule and V7 cuts without their M7 enclosure. The V6 and V8 cuts need wider
# pitches than the via rules give, or the kit's spacing rules fail.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers [list M7 [lindex $mesh_layers 0]]
add_pdn_connect -grid core -layers $mesh_layers -cut_pitch {0.114 0.114}

# macro straps
# Each macro's M4 supply stripes get their own M5, M6 and M7 straps up to the M8 mesh. The core's M5
# straps alone fed a buffer macro through one or two thin straps each, and the drop there was the
# largest of the block. The core's M7 straps, 25 um apart, miss a 16.7 um macro for some outlines,
# and a buffer macro without one of them dropped over 20 percent.
define_pdn_grid -name macros -voltage_domains Core -macro -cells [list $buffer_macro fakeram_256x64] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 {*}$macro_strap_m5
add_pdn_stripe -grid macros -layer M6 {*}$macro_strap_m6
add_pdn_stripe -grid macros -layer M7 {*}$macro_strap_m7
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers [list M7 [lindex $mesh_layers 0]]

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
