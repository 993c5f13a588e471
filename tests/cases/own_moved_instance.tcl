read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_def $::env(CASE_IN)

# the named instance moves to the south-east corner of the core
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $::env(CASE_INSTANCE)} { set moved $inst }
}
if {$moved eq ""} { error "no instance $::env(CASE_INSTANCE)" }
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set width [[$moved getMaster] getWidth]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$core xMax] - $width - 10 * $micron}] [expr {[$core yMin] + 10 * $micron}]
write_def $::env(CASE_OUT)
