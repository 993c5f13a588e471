source flow/settings.tcl
source flow/common.tcl

set database $::env(CHECK_DB)
if {![file readable $database]} { error "cannot read $database" }
if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $database
} else {
    read_db $database
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0
proc verdict {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr failures }
}
proc area_um2 {master} {
    global units
    expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# cell census
# Fill is left out of every figure and taps only out of the cell count. Hold buffers go by the
# name that hold repair gives them, spare cells by the spare groups' names.
set cells 0
set slvt 0
set unknown 0
set hold_buffers 0
set hold_buffer_area 0.0
set spares 0
set spare_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[string match TAPCELL* $name]} continue
    incr cells
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        set hold_buffer_area [expr {$hold_buffer_area + [area_um2 $master]}]
    } elseif {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + [area_um2 $master]}]
    }
    if {[string match *_SL $name]} {
        incr slvt
    } elseif {![string match *_L $name]} {
        incr unknown
    }
}
if {$cells == 0} { error "no cells in $database" }

# threshold voltage mix
set share [expr {100.0 * $slvt / $cells}]
verdict "SLVT share" [expr {$share <= 25.0}] [format "%d of %d cells (%.1f%%), bar 25%%" $slvt $cells $share]
verdict "other flavours" [expr {$unknown == 0}] "$unknown cells neither LVT nor SLVT"

# hold buffers and spare cells
# A build may set a bar on the hold buffers (CHECK_HOLD_BUFFER_LIMIT); without one the count is shown.
set line [format "%d hold buffers of %.1f um2, %d spare cells of %.1f um2, cell area %.1f um2" \
    $hold_buffers $hold_buffer_area $spares $spare_area $cell_area]
if {[info exists ::env(CHECK_HOLD_BUFFER_LIMIT)] && $::env(CHECK_HOLD_BUFFER_LIMIT) ne ""} {
    verdict "hold buffers" [expr {$hold_buffers <= $::env(CHECK_HOLD_BUFFER_LIMIT)}] \
        "$line, bar $::env(CHECK_HOLD_BUFFER_LIMIT) hold buffers"
} else {
    puts "hold buffers: $line, no bar at this level"
}

# utilisation
# The specification's 54 percent counts the cells after scan, clock tree and repair with the macros,
# which is what the routed design holds, so it is measured here within two points.
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $units}]
set height [expr {double([$core dy]) / $units}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
verdict "utilisation" [expr {abs($utilisation - 54.0) <= 2.0}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), bar 54%% within 2 points" \
    $utilisation $cell_area $macro_area [expr {$width * $height}]]

# outline
set ratio [expr {$width / $height}]
verdict "aspect ratio" [expr {abs($ratio - 2.2) <= 0.1 && $width > $height}] \
    [format "core %.2f x %.2f um, %.2f to 1 with the %s side south, bar 2.2 within 0.1, long side south" \
    $width $height $ratio [expr {$width > $height ? "long" : "short"}]]

if {$failures} {
    puts "FAIL cells: $failures checks failed"
    exit 1
}
puts "PASS cells"
