foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Straps over the cells hide them, so the supply nets and the strap layers
# are left out of the picture.
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} -display_option {Misc/Regions true} \
  $::env(IMAGE_FILE)
