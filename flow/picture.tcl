foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/4_place.def

# Cells under a pixel are not drawn, so the image is drawn at a quarter micron to the pixel and
# scaled down afterwards.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
