# ============================================================================
# place_image.tcl  Picture of the placed slice
# ============================================================================

foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(SLICE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 0.1 $::env(SLICE_IMAGE)
