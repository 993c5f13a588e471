set output [open [lindex $argv 0] w]
set cells 0
foreach model [lrange $argv 1 end] {
    set name ""
    set file [open $model]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
        if {[regexp {^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);} $line -> name ports]} {
            set pins [lmap pin [split $ports ,] { string trim $pin }]
            set declarations {}
        } elseif {$name ne "" && [regexp {^\s*(input|output|inout)\s[^;]*;} $line declaration]} {
            lappend declarations [string trim $declaration]
        } elseif {$name ne "" && [regexp {^\s*endmodule} $line]} {
            set connections [join [lmap pin $pins { format ".%s(%s)" $pin $pin }] ", "]
            foreach flavour {L SL} {
                puts $output "module ${name}_ASAP7_75t_$flavour ([join $pins {, }]);"
                foreach declaration $declarations { puts $output "  $declaration" }
                puts $output "  ${name}_ASAP7_75t_R rvt ($connections);"
                puts $output "endmodule\n"
            }
            incr cells
            set name ""
        }
    }
}
close $output
if {$cells == 0} { error "no cell models found" }
puts "$cells cells wrapped"
