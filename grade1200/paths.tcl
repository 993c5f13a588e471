# Worst paths of the grade by budget group of the specification's section on the grade, at one
# stage and one corner: setup at the slow corner, hold at the fast one. One corner a session, as
# sign-off reads them. Wires are extracted where the stage is routed and estimated before that.
source flow/settings.tcl
source flow/common.tcl
source scripts/timing_views.tcl

set corner $::env(PATHS_CORNER)
set stage $::env(PATHS_STAGE)
set parasitics [read_timing_views $corner $build/$stage/$design.odb $func_sdc]
puts "paths of $build/$stage at [corner_label $corner], $func_sdc, parasitics $parasitics"

set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

proc worst {label args} {
    global side corner check
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 {*}$args]
    if {![llength $paths]} { error "no path for $label" }
    set path [lindex $paths 0]
    puts [format "worst %-5s %-34s %7.1f ps  %s -> %s" $check $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# worst path of each group of the budgets
set macros [get_cells -hierarchical *u_macro]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set port_outputs [get_ports {eg_* sd_*} -filter "direction == output"]
worst "core_clk, any" -path_group core_clk
worst "eg_ and sd_ outputs" -to $port_outputs
worst "eg_ready and sd_ready" -from [get_ports {eg_ready sd_ready}]
worst "into the macros" -to $macro_inputs
worst "out of the macros" -from $macros
worst "walker offset update" -to [get_pins -hierarchical {u_walker.prb_size*/D u_walker.section_start*/D}]
worst "walker window" -to [get_pins -hierarchical u_walker.u_window.*/D]
worst "clock gate enables" -to [get_pins -hierarchical *u_cell/ENA]

# The crossings have no hold check.
if {$side eq "max"} {
    worst "lane FIFO words into the merge" -from [get_cells -hierarchical {u_lane*.u_fifo.entry*.entry_word*}]
    worst "crossings into synchronizers" -to [get_pins -hierarchical {*_sync.stage1*/D}]
    worst "core_clk crossings" -from [get_clocks core_clk] -to [get_clocks {rx_fclk* ring_clk}]

    # resolution time of each synchronizer: the setup slack from its first stage to its second
    set least {}
    foreach pin [get_pins -hierarchical {*_sync.stage2*/D}] {
        set paths [find_timing_paths -path_delay max -corner $corner -to $pin -group_path_count 1]
        if {![llength $paths]} { error "no path into [get_full_name $pin]" }
        set path [lindex $paths 0]
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {![dict exists $least $clock] || $slack < [dict get $least $clock]} { dict set least $clock $slack }
    }
    dict for {clock slack} $least {
        puts [format "synchronizer resolution slack, least into %-8s %7.1f ps" $clock $slack]
    }

    # distance between the two stages of each synchronizer, centre to centre
    set block [ord::get_db_block]
    set farthest 0.0
    set pairs 0
    foreach first [$block getInsts] {
        set name [plain_name $first]
        if {![string match *_sync.stage1* $name] || ![[$first getMaster] isSequential]} continue
        set second [$block findInst [string map {stage1 stage2} [$first getName]]]
        if {$second eq "NULL"} { error "no second stage for $name" }
        set distance [expr {(abs([[$first getBBox] xCenter] - [[$second getBBox] xCenter]) + \
                             abs([[$first getBBox] yCenter] - [[$second getBBox] yCenter])) / double([$block getDbUnitsPerMicron])}]
        set farthest [expr {max($farthest, $distance)}]
        incr pairs
    }
    if {!$pairs} { error "no synchronizer first stage found" }
    puts [format "synchronizer stages: %d pairs, at most %.2f um apart, centre to centre" $pairs $farthest]

    # internal lane skew for the pairing bound: for each bit of each lane's write pointer, the late
    # arrival of the pointer at its core-side first stage less the core clock's late arrival there,
    # both counted from the clock edges at the pins; its spread over all bits of all lanes adds to
    # the skew at the pins
    set offsets {}
    foreach lane {0 1 2 3} {
        foreach pin [get_pins -hierarchical "u_lane\\\[$lane\\\].u_fifo.u_write_sync.stage1*/D"] {
            set clock_pin [string map {/D /CLK} [get_full_name $pin]]
            set data [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            lappend offsets [expr {$data - [get_property [get_pins $clock_pin] arrival_max_rise]}]
        }
    }
    if {[llength $offsets] < 4} { error "write pointer synchronizers not found" }
    puts [format "lane write pointers into the core: %d bits, arrival less core clock %.1f to %.1f ps, internal spread %.1f ps" \
              [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
              [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]]

    # hold buffers that repair put on the worst setup path of a setup-critical endpoint, where they
    # delay the long path too; the walker's prb_size is listed whatever its slack
    set critical [find_timing_paths -path_group core_clk -path_delay max -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 100]
    set prb_size [find_timing_paths -path_delay max -corner $corner -to [get_pins -hierarchical {u_walker.prb_size*/D}] \
                      -group_path_count 100 -endpoint_path_count 1]
    if {![llength $prb_size]} { error "no path into the walker's prb_size" }
    proc hold_buffers_on {path} {
        set count 0
        set delay 0.0
        set previous 0.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && [string match hold* [get_name [get_property $pin instance]]]} {
                incr count
                set delay [expr {$delay + $arrival - $previous}]
            }
            set previous $arrival
        }
        list $count $delay
    }
    foreach path $prb_size {
        lassign [hold_buffers_on $path] count delay
        puts [format "prb_size input %-34s setup slack %6.1f ps, hold buffers on its worst path %d (%.1f ps)" \
                  [get_full_name [get_property $path endpoint]] [get_property $path slack] $count $delay]
    }
    set carrying 0
    set buffers 0
    set worst_delay 0.0
    set least_slack {}
    foreach path $critical {
        lassign [hold_buffers_on $path] count delay
        if {!$count} continue
        incr carrying
        incr buffers $count
        set worst_delay [expr {max($worst_delay, $delay)}]
        set slack [get_property $path slack]
        if {$least_slack eq "" || $slack < $least_slack} { set least_slack $slack }
    }
    set least_slack [expr {$least_slack eq "" ? "none" : [format %.1f $least_slack]}]
    puts [format "hold buffers on the worst setup paths of %d endpoints under 100 ps: %d paths carry %d buffers, at most %.1f ps on one path, least setup slack among them %s ps" \
              [llength $critical] $carrying $buffers $worst_delay $least_slack]
}

# threshold voltage census, by the kinds that the Vt plan names
if {$side eq "max"} {
    set census [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match FILLER* $master] || [string match TAPCELL* $master]} continue
        set name [plain_name $inst]
        if {[string match ICG* $master]} {
            set kind "clock gates"
        } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
            if {[string match *_sync.stage* $name] || [string match {u_*reset.stage*} $name]} {
                set kind "synchronizer flops"
            } elseif {[string match {u_lane*.u_capture.*} $name]} {
                set kind "lane capture flops"
            } else {
                set kind "other flops"
            }
        } elseif {[string match hold* $name]} {
            set kind "hold buffers"
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [llength [set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]]] \
                      && [llength [get_property [lindex $outputs 0] clocks]]} {
            set kind "clock tree buffers"
        } else {
            set kind "other logic"
        }
        dict incr census "$kind total"
        if {[string match *_SL $master]} { dict incr census "$kind SLVT" }
    }
    foreach kind {"clock tree buffers" "lane capture flops" "synchronizer flops" "hold buffers" "clock gates" "other flops" "other logic"} {
        set total [expr {[dict exists $census "$kind total"] ? [dict get $census "$kind total"] : 0}]
        set fast [expr {[dict exists $census "$kind SLVT"] ? [dict get $census "$kind SLVT"] : 0}]
        puts [format "SLVT %-20s %5d of %6d" $kind $fast $total]
    }
}

# endpoints of the core clock by slack (the timer works in ps here, as the constraints set)
set paths [find_timing_paths -path_group core_clk -path_delay $side -corner $corner -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 100]
set bins {0 0 0 0 0}
set modules [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set bin [expr {$slack < 0 ? 0 : $slack < 25 ? 1 : $slack < 50 ? 2 : $slack < 75 ? 3 : 4}]
    lset bins $bin [expr {[lindex $bins $bin] + 1}]
    if {$slack < 50} {
        set module [lindex [split [get_full_name [get_property $path endpoint]] .] 0]
        dict incr modules [regsub {\[[0-9]+\]$} $module {}]
    }
}
puts [format "core_clk %s endpoints under 0 / 25 / 50 / 75 / 100 ps: %s" $check [join $bins " / "]]
puts "core_clk $check endpoints under 50 ps by module: [lsort -stride 2 -index 1 -integer -decreasing $modules]"

report_checks -path_delay $side -corner $corner -group_path_count 1 -path_group core_clk \
    -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay $side -corner $corner -group_path_count 1 \
    -to [get_pins -hierarchical {u_walker.prb_size*/D u_walker.section_start*/D}] -format full_clock_expanded
