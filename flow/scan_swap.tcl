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
