# Each plain flop becomes its scan twin of the same drive and threshold, under its own name, so that the
# netlist keeps the registers of the RTL. The scan pins stay open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $scan_flop_pattern [$master getName] -> drive vt]} continue
    if {[string match $scan_unscanned [plain_name $inst]]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    incr swapped
}
global_connect
puts "scan flops: $swapped"

# clock gates from synthesis
# Synthesis ties the test enable of the gates that it puts on register enables low, which would stop
# the registers behind them in shift. Each such gate takes the scan enable, as the design's own gates do.
set scan_enable [[$block findBTerm scan_en] getNet]
set opened 0
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set drivers [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]}
    }]
    if {[llength $drivers] != 1 || ![string match TIELO* [[lindex $drivers 0] getName]]} {
        error "clock gate [plain_name $inst] has a test enable that is neither the scan enable nor tied low"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    dict set tie_nets $net 1
    incr opened
}
# A tie cell left without a load goes.
if {$opened} {
    dict for {net unused} $tie_nets {
        if {[llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}
if {$opened} { puts "clock gates opened by the scan enable: $opened" }
