# ============================================================================
# scan_ports.tcl  Repeaters between scan ports and distant chain ends
# ============================================================================

# Every scan port is on the east edge, while the register clock's chain and
# the slices' chains end up to 560 um away. Repair buffers such a wire every
# 30 um or so, more stages than the scan shift check follows between two
# flops. A chain end further than four segments from its port therefore
# gets repeaters of its own, one a segment along the strip or channel
# nearest the chain end, and these are kept from repair.

source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline_from_db]
set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set segment $::env(TOP_SCAN_PORT_SEGMENT)
set ::top_scan_port_master [[ord::get_db] findMaster $::env(TOP_SCAN_PORT_BUFFER)]

# Heights of the three horizontal bands that have rows: the south strip,
# the centre channel and the north strip
set south_edge [dict get $outline y0]
set north_edge [expr {$south_edge + [dict get $outline pitch_y] + [dict get $outline slice_height]}]
set bands [list [expr {$south_edge / 2.0}] \
                [expr {$south_edge + [dict get $outline slice_height] + [dict get $outline channel_y] / 2.0}] \
                [expr {($north_edge + [dict get $outline die_height]) / 2.0}]]

proc scan_repeater {name x y input} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::top_scan_port_master $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::top_scan_repeaters $inst
  return $output
}

proc iterm_xy {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc bterm_xy {bterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Takes a buffer out, its loads going to its input net
proc remove_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Points from x_from to x_to along the band at height y, one a segment
proc band_points {x_from x_to y} {
  set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $::env(TOP_SCAN_PORT_SEGMENT))))}]
  set points {}
  for {set step 0} {$step <= $count} {incr step} {
    lappend points [list [expr {$x_from + ($x_to - $x_from) * $step / double($count)}] $y]
  }
  return $points
}

proc nearest_band {bands y} {
  set best [lindex $bands 0]
  foreach band $bands {
    if {abs($band - $y) < abs($best - $y)} {
      set best $band
    }
  }
  return $best
}

set ::top_scan_repeaters {}
set repeated 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$port getName] -> side index]} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }

  # --------------------------------------------------------------------------
  # Chain end, past any buffers that placement put on the wire
  # --------------------------------------------------------------------------

  if {$side eq "in"} {
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        remove_buffer [[lindex $loads 0] getInst]
        continue
      }
      break
    }
    if {[llength $loads] != 1} {
      continue
    }
    set end [lindex $loads 0]
  } else {
    while {1} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [$net getITerms]] == 1} {
        set net [[[$driver getInst] findITerm A] getNet]
        remove_buffer [$driver getInst]
        continue
      }
      break
    }
    if {$driver eq "NULL"} {
      error "scan ports: [$port getName] has no driver"
    }
    set end $driver
  }

  lassign [bterm_xy $port] port_x port_y
  lassign [iterm_xy $end] end_x end_y
  if {abs($port_x - $end_x) + abs($port_y - $end_y) <= 4 * $segment} {
    continue
  }

  # --------------------------------------------------------------------------
  # Repeaters
  # --------------------------------------------------------------------------

  set band_y [nearest_band $bands $end_y]
  set name [string map {[ "" ] ""} [$port getName]]
  set count 0
  if {$side eq "in"} {
    $end disconnect
    set current $net
    foreach point [band_points [expr {$port_x - $segment / 2.0}] [expr {$end_x + $segment / 2.0}] $band_y] {
      set current [scan_repeater ${name}_repeater[incr count] {*}$point $current]
    }
    $end connect $current
  } else {
    $port disconnect
    set current $net
    foreach point [band_points [expr {$end_x + $segment / 2.0}] [expr {$port_x - $segment / 2.0}] $band_y] {
      set current [scan_repeater ${name}_repeater[incr count] {*}$point $current]
    }
    $port connect $current
  }
  incr repeated
}

foreach inst $::top_scan_repeaters {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
puts "scan ports: $repeated ports reach their chains through [llength $::top_scan_repeaters] repeaters"
