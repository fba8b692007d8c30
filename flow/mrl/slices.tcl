# ============================================================================
# slices.tcl  Slice placement in two rows of four
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline_from_db]
set block   [ord::get_db_block]
set units   [[[ord::get_db] getTech] getDbUnitsPerMicron]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrl_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "slices: [llength $slices] instances of mrl_slice, expected 8"
}

# ----------------------------------------------------------------------------
# Place by index
# ----------------------------------------------------------------------------

foreach inst $slices {
  set name [$inst getName]
  if {![regexp {^u_slice([0-7])$} $name -> index]} {
    error "slices: instance $name does not follow u_slice<0..7>"
  }
  lassign [top_slice_origin $outline $index] x y
  $inst setOrient R0
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
  puts [format "slices: %-9s at (%8.3f, %8.3f) R0" $name $x $y]
}
