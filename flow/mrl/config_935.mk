# ============================================================================
# config_935.mk  Flow settings of the top level, 935 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Pins at the places of release 1.4 (flow/mrl/pin_places.tcl, written by
# make pin-places)
export IO_CONSTRAINTS       = $(TOP_FLOW)/pins_fixed.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Legal places before the repair after global placement
export PRE_RESIZE_TCL       = $(TOP_FLOW)/pre_resize.tcl

# Clock gates on their registers' tap, and those moved farther than this
# many um onto the nearest scan enable leaf
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_gates.tcl
export TOP_SCAN_ENABLE_REACH = 40
