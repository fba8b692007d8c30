# ============================================================================
# pins_fixed.tcl  Slice pins at release 1.4's places
# ============================================================================

# A speed grade drops into the chip in place of release 1.4, so every pin
# takes the place that it has there and the pin placer leaves it fixed.
source [file join [file dirname [info script]] pin_places.tcl]
