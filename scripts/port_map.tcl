# ============================================================================
# port_map.tcl  Top pins by edge and the registers behind them
# ============================================================================

foreach lef $::env(MAP_LEFS) {
  read_lef $lef
}
foreach library $::env(MAP_LIBS) {
  read_liberty $library
}
read_def $::env(MAP_DEF)

set block [ord::get_db_block]
set units [$block getDefUnits]
set die   [$block getDieArea]
set width  [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]

# ----------------------------------------------------------------------------
# Pins by port
# ----------------------------------------------------------------------------

proc edge_of {x y width height} {
  set tolerance 0.5
  if {$x < $tolerance}           { return west }
  if {$x > $width - $tolerance}  { return east }
  if {$y < $tolerance}           { return south }
  if {$y > $height - $tolerance} { return north }
  return inside
}

set ports {}
foreach term [$block getBTerms] {
  set signal [$term getSigType]
  if {$signal eq "POWER" || $signal eq "GROUND"} {
    continue
  }
  set name [$term getName]
  set port [regsub {\[[0-9]+\]$} $name {}]
  set pins [$term getBPins]
  if {[llength $pins] != 1} {
    puts "port_map: $name has [llength $pins] pins"
    exit 1
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set edge [edge_of $x $y $width $height]
  if {$edge eq "inside"} {
    puts "port_map: $name at ($x, $y) is on no edge"
    exit 1
  }
  set along [expr {$edge eq "west" || $edge eq "east" ? $y : $x}]
  dict lappend ports $port [list $name [string tolower [$term getIoType]] $edge $layer $along]
}

# ----------------------------------------------------------------------------
# Registers behind each port
# ----------------------------------------------------------------------------

# A register is named by its RTL name without bit index or cell suffix, so
# that the bits of one vector count once
proc register_name {cell} {
  set name [get_full_name $cell]
  regsub {\$_[A-Z0-9_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

proc registers_behind {name direction} {
  set port [get_ports $name]
  if {$direction eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  set names {}
  foreach cell $cells {
    dict set names [register_name $cell] 1
  }
  return [dict keys $names]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set behind {}
foreach port [dict keys $ports] {
  set names {}
  foreach pin [dict get $ports $port] {
    foreach register [registers_behind [lindex $pin 0] [lindex $pin 1]] {
      dict set names $register 1
    }
  }
  dict set behind $port [lsort [dict keys $names]]
}

# Clock pins reach the tree, not a register. The constraints are read only
# now, since their case analysis would hide the scan paths above.
read_sdc $::env(MAP_SDC)

set rows {}
foreach port [lsort [dict keys $ports]] {
  set pins [dict get $ports $port]
  set edges     [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  set layers    [lsort -unique [lmap pin $pins {lindex $pin 3}]]
  set positions [lsort -real [lmap pin $pins {lindex $pin 4}]]
  set span [format "%.3f" [lindex $positions 0]]
  if {[llength $positions] > 1} {
    append span [format " to %.3f" [lindex $positions end]]
  }

  set names  [dict get $behind $port]
  set slices [lsearch -all -inline -regexp $names {^u_slice[0-9]+$}]
  set others [lsearch -all -inline -not -regexp $names {^u_slice[0-9]+$}]
  if {[llength [get_clocks -quiet $port]] > 0} {
    set text "clock tree"
  } else {
    set text [join [lmap name [lrange $others 0 1] {string cat "``" $name "``"}] ", "]
    if {[llength $others] > 2} {
      append text " and [expr {[llength $others] - 2}] more"
    }
  }
  if {[llength $slices] > 0} {
    append text [expr {$text eq "" ? "" : ", "}] "[llength $slices] slices"
  }
  lappend rows [list "``$port``" [lindex $pins 0 1] [llength $pins] [join $edges ", "] \
    [join $layers ", "] $span $text]
}

set head {Port Dir Pins Edge Layer {Position (um)} {Registers behind}}
set widths {}
for {set column 0} {$column < [llength $head]} {incr column} {
  set widest [string length [lindex $head $column]]
  foreach row $rows {
    set widest [expr {max($widest, [string length [lindex $row $column]])}]
  }
  lappend widths $widest
}
set rule [join [lmap size $widths {string repeat = $size}] "  "]
proc table_line {cells widths} {
  set out {}
  foreach cell $cells size $widths {
    lappend out [format "%-*s" $size $cell]
  }
  return [string trimright [join $out "  "]]
}

set out [open $::env(MAP_RST) w]
puts $out ".."
puts $out "   =========================================================================="
puts $out "   port_map.rst"
puts $out "   Top pins by edge and their registers"
puts $out "   =========================================================================="
puts $out ""
puts $out ".. Written by scripts/port_map.tcl from the routed top's DEF, not edited by hand."
puts $out ""
puts $out $rule
puts $out [table_line $head $widths]
puts $out $rule
foreach row $rows {
  puts $out [table_line $row $widths]
}
puts $out $rule
close $out

puts [format "port_map: %d ports, %d pins, die %.3f x %.3f um" \
  [dict size $ports] [llength [concat {*}[dict values $ports]]] $width $height]
