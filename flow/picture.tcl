foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells under a pixel are not drawn, so the image is drawn at a quarter micron to the pixel and
# scaled down afterwards. On the routed layout the signal wires would cover the floorplan, so only
# the clock nets are drawn.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$::env(PICTURE_NETS) eq "clock"} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Reset false}
}
save_image -resolution 0.25 {*}$options $::env(PICTURE)
