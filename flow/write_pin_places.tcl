# ============================================================================
# write_pin_places.tcl  Pin places of a routed level as place_pin lines
# ============================================================================

foreach lef $::env(PIN_LEFS) {
  read_lef $lef
}
read_def $::env(PIN_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lines {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {[llength $pins] != 1} {
    error "pin places: [$term getName] has [llength $pins] pins, one expected"
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "pin places: [$term getName] has [llength $boxes] shapes, one expected"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set width  [expr {([$box xMax] - [$box xMin]) / double($units)}]
  set height [expr {([$box yMax] - [$box yMin]) / double($units)}]
  lappend lines [format "place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -pin_size {%.4f %.4f}" \
    [$term getName] [[$box getTechLayer] getName] $x $y $width $height]
}

set channel [open $::env(PIN_PLACES) w]
puts $channel "# ============================================================================"
puts $channel "# [file tail $::env(PIN_PLACES)]  Pin places of release $::env(PIN_RELEASE)"
puts $channel "# ============================================================================"
puts $channel ""
puts $channel "# Written by flow/write_pin_places.tcl (make pin-places) from the routed"
puts $channel "# [$block getName] of release $::env(PIN_RELEASE), so that a speed grade keeps its pins."
puts $channel ""
foreach line [lsort $lines] {
  puts $channel $line
}
close $channel
puts "pin places: [llength $lines] pins of [$block getName] written to $::env(PIN_PLACES)"
