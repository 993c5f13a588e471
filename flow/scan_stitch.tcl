# clock of each scan flop
# Walk back from the clock pin through the tree's buffers and the clock gates to the port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} { error "scan flop [$inst getName] has no clock from a port" }
    set location [$inst getLocation]
    dict lappend domains $clock [list [lindex $location 0] [lindex $location 1] $inst]
}

# order by place
# Registers are taken in bands 5 um high, each band in the opposite direction to the one before, so that
# neighbours in a chain are neighbours on the die.
proc serpentine {flops} {
    set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set rows {}
    foreach flop $flops { dict lappend rows [expr {[lindex $flop 1] / $band}] $flop }
    set ordered {}
    set direction increasing
    foreach row [lsort -integer [dict keys $rows]] {
        foreach flop [lsort -integer -$direction -index 0 [dict get $rows $row]] { lappend ordered [lindex $flop 2] }
        set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
    return $ordered
}

set chains {}
foreach lane {0 1 2 3} {
    if {![dict exists $domains rx_fclk$lane]} { error "no scan flops on rx_fclk$lane" }
    dict set chains $lane [serpentine [dict get $domains rx_fclk$lane]]
}
dict set chains 4 [serpentine [dict get $domains ring_clk]]

# core chains
# The core's registers are cut into strips of equal count from west to east, one chain each.
set scan_ports [llength [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in\[*\]} [$bterm getName]] ? $bterm : [continue]}
}]]
set core_flops [lsort -integer -index 0 [dict get $domains core_clk]]
set core_chains [expr {int(ceil(double([llength $core_flops]) / $core_chain_limit))}]
puts "scan chains needed: [expr {$first_core_chain + $core_chains}] ($core_chains on core_clk for [llength $core_flops] flops)"
if {$first_core_chain + $core_chains > $scan_ports} {
    error "[expr {$first_core_chain + $core_chains}] chains need more than the $scan_ports scan ports"
}
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    dict set chains [expr {$first_core_chain + $chain}] [serpentine $strip]
}
foreach clock [dict keys $domains] {
    if {$clock ni {rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 ring_clk core_clk}} { error "scan flops on $clock" }
}

# stitch
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    $iterm getNet
}

set enable [port_net scan_en]
set ties {}
dict for {chain flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        lappend ties $old
    }
    $bterm connect $previous
    puts "chain $chain: [llength $flops] flops"
}
for {set chain [dict size $chains]} {$chain < $scan_ports} {incr chain} {
    puts "scan_in\[$chain\] and scan_out\[$chain\] carry no chain"
}

# ties that drove the scan outputs
foreach net [lsort -unique $ties] {
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
