set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# The M8 and M9 mesh covers a quarter of the die and hides everything below, so it is left out.
set hidden {}
foreach layer {M8 V8 M9 V9 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.3 {*}$hidden $::env(PICTURE_PNG)
