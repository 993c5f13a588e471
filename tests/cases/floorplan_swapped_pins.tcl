read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_def $::env(CASE_IN)

# two neighbouring data pins of lane 1 trade places
set block [ord::get_db_block]
set first [lindex [[$block findBTerm {rx_data1[10]}] getBPins] 0]
set second [lindex [[$block findBTerm {rx_data1[11]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach {bpin offset} [list $first $shift $second [expr {-$shift}]] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set corners [list [expr {[$box xMin] + $offset}] [$box yMin] [expr {[$box xMax] + $offset}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$corners
}
write_def $::env(CASE_OUT)
