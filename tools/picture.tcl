foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply straps and rails hide the cells at this scale.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_PNG)
