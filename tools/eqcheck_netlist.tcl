# A copy of a netlist without the scan outputs, which the RTL ties low and the layout drives from the chains.
set source $::env(NETLIST_SOURCE)
if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    set platform $::env(PLATFORM_DIR)/lef
    set buffer_macro [expr {[info exists ::env(BUFFER_MACRO)] && $::env(BUFFER_MACRO) ne "" ? $::env(BUFFER_MACRO) : "fakeram_256x128"}]
    foreach lef [list asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a $buffer_macro fakeram_256x64] {
        read_lef $platform/$lef.lef
    }
    read_verilog $source
    link_design $::env(TOP)
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST_OUT)
