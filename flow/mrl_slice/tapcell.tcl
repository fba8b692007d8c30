# ============================================================================
# tapcell.tcl  Row cutting, end caps and well taps
# ============================================================================

# Row pieces under 14 um beside the macros would get no tap, so they are
# dropped and hold no cells.
tapcell \
  -distance       $::env(SLICE_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width  $::env(SLICE_ROW_MIN_WIDTH)
