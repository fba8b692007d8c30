# ============================================================================
# pre_resize.tcl  Legal places ahead of the slew repair
# ============================================================================

# Global placement leaves some logic over the slices' outlines, where no
# rows exist. The slew repair would buffer those nets along the detour
# that the estimate takes round the slice, and legalization would then move
# the logic to the strips on either side and leave the buffers behind. The
# cells are legalized first, so that the repair buffers the nets where they
# will stay.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
utl::info FLW 12 "Placement violations [check_placement -verbose]."
