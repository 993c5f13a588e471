source flow/settings.tcl
source flow/common.tcl

# One corner a session. With both corners loaded the fast model took the slow clock-to-output delays,
# which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build/views

read_corner_views [list $corner]
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_constraints $views/$mode.sdc
source $platform/setRC.tcl

# interface constraints as the top reads them
if {$corner eq "slow"} {
    write_sdc -map_hpins $views/${design}_$mode.sdc
}

# parasitics
# The timer sees the extracted wires only once they are read back from SPEF. The slow functional
# session keeps its file as the hand-off SPEF, and the other sessions delete theirs.
extract_parasitics -ext_model_file $extraction_rules
set handoff [expr {$corner eq "slow" && $mode eq "func"}]
set spef [expr {$handoff ? "$views/$design.spef" : "$views/extracted_${corner}_$mode.spef"}]
write_spef $spef
read_spef $spef
if {!$handoff} {
    file delete $spef
}

# timing model and abstract
set model ${design}_${mode}_$corner
write_timing_model -corner $corner -library_name $model $views/$model.lib
if {$handoff} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
