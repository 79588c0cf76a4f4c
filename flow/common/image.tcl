# Layout picture from a placed DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(IMAGE_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE_PNG)
