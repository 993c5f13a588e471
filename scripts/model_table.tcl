set folder [lindex $argv 0]
set groups {{lane input} {egress output} {ready input} {ring input} {ring output} {reset input} {scan input} {scan output}}
set views {{slow block} {slow model} {fast block} {fast model}}

set slack {}
foreach mode {func scan} {
    foreach view $views {
        lassign $view corner side
        set log $folder/paths_${mode}_${corner}_$side.log
        if {![file readable $log]} { error "cannot read $log" }
        set found 0
        foreach line [split [read [open $log]] \n] {
            if {![string match "path *" $line]} continue
            lassign $line - line_mode line_corner line_side group check value
            dict set slack $mode $group $check $corner $side $value
            incr found
        }
        if {$found != 2 * [llength $groups]} { error "$log has $found of [expr {2 * [llength $groups]}] path lines" }
    }
}

set heading [list Path Check {SS block} {SS model} {FF block} {FF model}]
set widths {14 5 8 8 8 8}
proc rule {widths} { join [lmap width $widths { string repeat = $width }] "  " }
proc row {widths cells} {
    set text [join [lmap width $widths cell $cells { format "%-*s" $width $cell }] "  "]
    string trimright $text
}
foreach mode {func scan} {
    puts "$mode mode, worst slack in ps"
    puts ""
    puts [rule $widths]
    puts [row $widths $heading]
    puts [rule $widths]
    foreach group $groups {
        foreach check {max min} {
            set cells [list $group [dict get {max setup min hold} $check]]
            foreach view $views {
                lassign $view corner side
                lappend cells [dict get $slack $mode $group $check $corner $side]
            }
            puts [row $widths $cells]
        }
    }
    puts [rule $widths]
    puts ""
}
