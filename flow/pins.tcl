proc port_bits {name} {
    set bits [lmap bterm [[ord::get_db_block] getBTerms] {
        set bit [$bterm getName]
        expr {$bit eq $name || [string match "$name\\\[*\\\]" $bit] ? $bit : [continue]}
    }]
    if {![llength $bits]} { error "no port $name" }
    lsort -dictionary $bits
}

proc place_row {names x pitch edge} {
    global pin_layer pin_depth die_height
    set y [expr {$edge eq "south" ? $pin_depth / 2 : $die_height - $pin_depth / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list 0.024 $pin_depth]
        set x [expr {$x + $pitch}]
    }
    return $x
}

# south edge, west to east
set south {}
foreach lane {0 1 2 3} {
    set data [port_bits rx_data$lane]
    lappend south {*}[lrange $data 0 35] rx_fclk$lane rx_rst${lane}_n {*}[lrange $data 36 end] {*}[port_bits rx_ctrl$lane]
}
foreach name {eg_valid eg_data eg_first eg_last eg_bytes eg_section eg_ready} {
    lappend south {*}[port_bits $name]
}
foreach name {sd_valid sd_ready sd_pc_id sd_seq_id sd_dir sd_payload_version sd_filter_index sd_frame_id
              sd_subframe_id sd_slot_id sd_symbol_id sd_section_id sd_rb sd_sym_inc sd_start_prb sd_num_prb
              sd_comp_present sd_comp_hdr sd_bytes} {
    lappend south {*}[port_bits $name]
}

# M5 tracks lie at 0.012 um plus multiples of 0.048 um.
set track 0.048
set span [expr {$core_right - $core_left - 2.0}]
set south_pitch [expr {floor($span / ([llength $south] - 1) / $track) * $track}]
set south_start [expr {0.012 + $track * round(($core_left + $core_right - $south_pitch * ([llength $south] - 1)) / 2 / $track)}]
place_row $south $south_start $south_pitch south
puts [format "%d pins on the south edge at %.3f um" [llength $south] $south_pitch]

# north edge
set ring {}
foreach name {ring_clk ring_rst_n ring_in_valid ring_in_write ring_in_done ring_in_error ring_in_addr ring_in_data
              ring_out_valid ring_out_write ring_out_done ring_out_error ring_out_addr ring_out_data ring_node_id} {
    lappend ring {*}[port_bits $name]
}
set ring_start [expr {0.012 + $track * ceil(($core_left + [um [$context_master getWidth]] + $macro_halo) / $track)}]
place_row $ring $ring_start $north_pin_pitch north

set middle [expr {0.012 + $track * round($die_width / 2 / $track)}]
place_row core_rst_n [expr {$middle - 2 * $north_pin_pitch}] $north_pin_pitch north
place_row core_clk $middle $north_pin_pitch north
set scan [concat scan_en [port_bits scan_in] [port_bits scan_out]]
place_row $scan [expr {$middle + 2 * $north_pin_pitch}] $north_pin_pitch north

set placed [concat $south $ring core_rst_n core_clk $scan]
set missing [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $placed ? [continue] : [$bterm getName]}
}]
if {[llength $missing]} { error "ports without a place: $missing" }
