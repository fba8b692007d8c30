# ============================================================================
# pins_fixed.tcl  Top pins at release 1.4's places
# ============================================================================

# A speed grade drops into the chip in place of release 1.4, so every pin
# takes the place that it has there.
source [file join [file dirname [info script]] pin_places.tcl]
foreach term [[ord::get_db_block] getBTerms] {
  foreach pin [$term getBPins] {
    $pin setPlacementStatus FIRM
  }
}
