source flow/settings.tcl
source flow/common.tcl

read_corner_views {slow fast}
read_db $build/route/$design.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform/setRC.tcl
file mkdir $build/final

# fill
filler_placement $filler_cells
global_connect
check_placement
check_supplies
check_macros
check_endpoints

# Extraction drops the router's patches, so every view is written first.
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build/final/$design.v

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_clock_slack {slow fast}
count_cells
report_design_area
