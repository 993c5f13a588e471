# scan chains in clock leaf order
# The chains were stitched by place, before the clock trees. Neighbours in a chain on different
# leaves then see the leaves' skew on a path with no logic, and hold repair pads most such paths.
# Each chain keeps its flops, but takes them leaf by leaf: the leaves in the order in which the
# chain first met them, and the flops of a leaf in their old order. Only the scan inputs move.
proc chain_next {net} {
    # the scan input at the end of a net, through the buffers and inverters that repair put on
    # the chain
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend found {*}[chain_next [$output getNet]] }
        }
    }
    return $found
}

proc chain_end {net port} {
    # the port or the input of the buffer that leads from the net to the scan output
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        if {[chain_end [$output getNet] $port] ne ""} { return $iterm }
    }
    return ""
}

# Buffers and inverters left without loads once a scan input moves go too.
proc drop_idle_buffers {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        drop_idle_buffers $input
        return
    }
}

set reordered 0
set crossings_before 0
set crossings_after 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_port "scan_out\[$chain\]"
    set flops {}
    while 1 {
        set next [chain_next $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { error "chain $chain forks after [llength $flops] flops" }
        set flop [[lindex $next 0] getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {![llength $flops]} continue
    set tail [chain_end $net $out_port]
    if {$tail eq ""} { error "chain $chain does not end at $out_port" }

    # leaves in the order the chain meets them
    # The first and last flops stay at the ends, where the port buffers hold the chain, so the first
    # flop's leaf comes first and the last flop's leaf last.
    set previous ""
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} { incr crossings_before }
        set previous $leaf
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set first_leaf [[$first findITerm CLK] getNet]
    set last_leaf [[$last findITerm CLK] getNet]
    set leaves [dict create $first_leaf {}]
    foreach flop [lrange $flops 1 end-1] {
        dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    if {$last_leaf ne $first_leaf && [dict exists $leaves $last_leaf]} {
        set members [dict get $leaves $last_leaf]
        dict unset leaves $last_leaf
        dict set leaves $last_leaf $members
    }
    set ordered [concat [list $first] {*}[dict values $leaves] [list $last]]
    set previous ""
    set changes 0
    foreach flop $ordered {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} { incr changes }
        set previous $leaf
    }
    incr crossings_after $changes
    if {$ordered eq $flops} continue

    # stitch again
    foreach flop [lrange $flops 1 end] {
        set pin [$flop findITerm SI]
        set old [$pin getNet]
        $pin disconnect
        drop_idle_buffers $old
    }
    foreach previous [lrange $ordered 0 end-1] flop [lrange $ordered 1 end] {
        [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    }
    incr reordered
    puts "chain $chain in leaf order: [llength $ordered] flops, [expr {$changes + 1}] runs of one leaf"
}
puts "scan chains in leaf order: $reordered, leaf changes along the chains from $crossings_before to $crossings_after"
