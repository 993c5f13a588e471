read_db $::env(CASE_IN)

# three in ten LVT cells become their SLVT twins
set db [ord::get_db]
set block [ord::get_db_block]
set index 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
    if {[$inst isDoNotTouch] || [incr index] % 10 >= 3} continue
    set twin [$db findMaster "[string range $name 0 end-1]SL"]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "$swapped cells swapped to SLVT"
write_db $::env(CASE_OUT)
