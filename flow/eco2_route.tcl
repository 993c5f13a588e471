source flow/settings.tcl
source flow/common.tcl

# The router rips up and moves wires of other nets, whatever their wire type, so it works on a copy in
# which every net that the change leaves alone is special, with its wires as special shapes that the
# router only keeps clear of. The changed nets' new wires are then spliced into the patched layout.
set eco_dir $::env(ECO2_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $eco_dir/patched.def
set block [ord::get_db_block]
set changed [split [string trim [read [open $eco_dir/changed_nets.txt]]] \n]

# held wires as special shapes
set held 0
set shapes 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets $held with $shapes shapes"

# routing of the changed nets on M2 to M4, pins reached from M1
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} { error "changed net $name is not free to route" }
}
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $eco_dir/route_violations.rpt -verbose 1
set unrouted [lmap name $changed { expr {[[$block findNet $name] getWire] eq "NULL" ? $name : [continue]} }]
if {[llength $unrouted]} { error "nets left unrouted: $unrouted" }
puts "antenna violations [check_antennas -report_file $eco_dir/route_antennas.rpt]"
write_def $eco_dir/routed_nets.def
