set platform $::env(PLATFORM_DIR)/lib/NLDM
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries at the slow corner
# The first library sets the units (ps, fF), so the macros' views, which are in ns, come last.
set lvt {}
set slvt {}
foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
               OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend lvt $platform/asap7sc7p5t_[format $group LVT]
    lappend slvt $platform/asap7sc7p5t_[format $group SLVT]
}
read_liberty {*}$lvt
read_liberty {*}$slvt
set buffer_macro fakeram_256x128
if {[info exists ::env(BUFFER_MACRO)]} { set buffer_macro $::env(BUFFER_MACRO) }
read_liberty $platform/$buffer_macro.lib $platform/fakeram_256x64.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/$buffer_macro.lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef

# cells
# Flops with Q (DFFHQx4, DFFLQx4) have no scan twin, and the scan flops are put in after the floorplan.
# The falling-edge flops are barred as the design has none. DFFASRHQNx1 stays for the reset synchronizers,
# which are not scanned.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $::env(SYNTH_THREADS)

# SLVT cells leak several times more than LVT, and at most a quarter of the cells may be SLVT.
set_layout_estimate -figures {leak_price 0.3}

# registers as written
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers

set parameters [list -parameter FIFO_DEPTH=$::env(FIFO_DEPTH)]
if {$::env(SCAN_CHAINS) ne ""} { lappend parameters -parameter SCAN_CHAINS=$::env(SCAN_CHAINS) }
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates on register enables, where the build asks for them, on sets of at least so many bits
if {[info exists ::env(SYNTH_CLOCK_GATE_BITS)] && $::env(SYNTH_CLOCK_GATE_BITS) > 0} {
    set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits $::env(SYNTH_CLOCK_GATE_BITS)
}

synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$::env(SYNTH_TOP).v

# threshold mix
set total 0
set fast 0
foreach line [split [read [open $out/cells.rpt]] \n] {
    if {[regexp {^\s*(\d+)\s+[0-9.]+\s+\S+_ASAP7_75t_(L|SL)$} $line -> count vt]} {
        incr total $count
        if {$vt eq "SL"} { incr fast $count }
    }
}
puts "SLVT cells: $fast of $total"
if {$total == 0} { error "no cells counted in $out/cells.rpt" }
if {$fast > 0.25 * $total} { error "SLVT cells are [format %.1f [expr {100.0 * $fast / $total}]]% of the design, over 25%" }
