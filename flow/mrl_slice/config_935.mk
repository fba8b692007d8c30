# ============================================================================
# config_935.mk  Flow settings of the slice, 935 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Pins at the places of release 1.4 (flow/mrl_slice/pin_places.tcl, written
# by make pin-places)
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)pins_fixed.tcl
