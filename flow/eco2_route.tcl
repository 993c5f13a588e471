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
set widened 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set rule [$net getNonDefaultRule]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            # A wire under a non-default rule, such as a clock trunk, is widened by the rule's extra
            # spacing, so that the router keeps that spacing from it.
            set layer [$shape getTechLayer]
            set grow 0
            if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                set grow [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
                incr widened
            }
            odb::dbSBox_create $special $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
                [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets $held with $shapes shapes, $widened of them widened by their non-default rule"

# routing of the changed nets on the metal layers that the change may touch, pins reached from M1
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} { error "changed net $name is not free to route" }
}
# The global router wants every pin below its top layer, the macros' pins on M4 too, so it keeps M4
# and gets no capacity there where the change may not touch it.
set allowed [split $::env(ECO2_LAYERS) ,]
set top [lindex [lsort [lsearch -all -inline -regexp $allowed {^M[0-9]$}]] end]
set_routing_layers -signal M2-[expr {$top eq "M3" ? "M4" : $top}]
if {"M4" ni $allowed} { set_global_routing_layer_adjustment M4 1.0 }
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer $top -output_drc $eco_dir/route_violations.rpt -verbose 1
set unrouted [lmap name $changed { expr {[[$block findNet $name] getWire] eq "NULL" ? $name : [continue]} }]
if {[llength $unrouted]} { error "nets left unrouted: $unrouted" }
puts "antenna violations [check_antennas -report_file $eco_dir/route_antennas.rpt]"
write_def $eco_dir/routed_nets.def
