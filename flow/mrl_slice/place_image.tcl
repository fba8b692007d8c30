# ============================================================================
# place_image.tcl  Picture of the placed slice
# ============================================================================

foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(SLICE_DEF)

# Cells, macros and pins, without the supply grid
set resolution [expr {[info exists ::env(SLICE_RESOLUTION)] ? $::env(SLICE_RESOLUTION) : 0.1}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(SLICE_IMAGE)
