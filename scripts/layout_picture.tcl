# Picture of the routed top

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Leave out M8, M9, the supply nets and the engines' obstructions, which cover the engines
save_image -width 480 \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages false} \
  $::env(IMAGE_PNG)
