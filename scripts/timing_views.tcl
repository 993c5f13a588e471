# One corner's libraries, the design, one mode's constraints and the parasitics of the layout as
# far as it goes: extracted where it is routed, estimated from placement before that.
proc read_timing_views {corner database constraints} {
    global build extraction_rules clock_wire_layer platform
    if {![file readable $database]} { error "cannot read $database" }
    read_corner_views $corner
    if {[file extension $database] eq ".def"} {
        read_def $database
    } else {
        read_db $database
    }
    set ::clock_tree_built 1
    foreach sdc $constraints { read_constraints $sdc }
    source $platform/setRC.tcl

    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        # The timer sees extracted wires only through a parasitics file.
        set spef $build/own-checks/parasitics_[pid].spef
        file mkdir [file dirname $spef]
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $spef
        read_spef $spef
        file delete $spef
        return "extracted from the routed layout"
    }
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    return "estimated from placement"
}

proc corner_label {corner} { dict get {slow SS fast FF} $corner }
