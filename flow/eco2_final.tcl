source flow/settings.tcl
source flow/common.tcl

# The spliced layout is the ECO's final layout as it stands; this session only reads it, checks it and
# writes the database and netlist beside it.
set eco_dir $::env(ECO2_DIR)
read_corner_views {slow fast}
read_def $eco_dir/$design.def
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform/setRC.tcl

check_placement
check_supplies
check_macros
check_endpoints
count_cells
puts "antenna violations [check_antennas -report_file $eco_dir/antennas.rpt]"

write_db $eco_dir/$design.odb
write_verilog -remove_cells [concat $filler_cells $tap_cell] $eco_dir/$design.v
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_clock_slack {slow fast}
