# ============================================================================
# clock_taps.tcl  Trunk taps and sink groups of the planned top tree
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

# ----------------------------------------------------------------------------
# Tap by location
# ----------------------------------------------------------------------------

# Returns {column row} of the tap that a sink at (x, y) um hangs on. The
# west strip hangs on column 0 and the east strip on column 3. The south
# row is the strip below the south slices, the north row the strip above
# the north slices, and the centre row everything between.
proc top_tap_of_point {outline x y} {
  set south_edge [dict get $outline y0]
  set north_edge [expr {[dict get $outline y0] + [dict get $outline pitch_y] + [dict get $outline slice_height]}]
  if {$y <= $south_edge + 0.5} {
    set row south
  } elseif {$y >= $north_edge} {
    set row north
  } else {
    set row centre
  }
  set offset [expr {$x - [dict get $outline x0] + [dict get $outline channel_x] / 2.0}]
  set column [expr {max(0, min(3, int(floor($offset / [dict get $outline pitch_x]))))}]
  return [list $column $row]
}

# Centre of an instance in um, or of its pin for a hardened block
proc top_sink_point {iterm} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# ----------------------------------------------------------------------------
# Ungated registers by tap
# ----------------------------------------------------------------------------

# Before the tree an ungated register of clk sits on the clock net itself.
# Once the trunk is built, its clock pin is traced back to a tap net
# (clk_tapC_ROW_net), and a clock gate on the way makes it a gated register.
proc top_trunk_tap {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[regexp {^clk_tap([0-3])_([a-z]+)_net$} [$net getName] -> column row]} {
      return [list $column $row]
    }
    if {[$net getName] eq "clk"} {
      return placed
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Returns {NAME PINS ...} of the ungated clk registers, one group a tap
proc top_tap_groups {} {
  set outline [top_outline_from_db]
  set groups  [dict create]

  # Every tap has a group, empty while the registers are not yet placed
  foreach column {0 1 2 3} {
    foreach row {south centre north} {
      dict set groups tap${column}_$row {}
    }
  }
  foreach pin [all_registers -clock_pins -clock clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set tap [top_trunk_tap $iterm]
    if {$tap eq "placed"} {
      lassign [top_sink_point $iterm] x y
      set tap [top_tap_of_point $outline $x $y]
    }
    if {$tap eq ""} {
      continue
    }
    dict lappend groups "tap[lindex $tap 0]_[lindex $tap 1]" $pin
  }
  return $groups
}

# Clock pins of the ungated clk registers on one tap. The groups are found
# once a read of the constraints, since placement moves the registers.
proc top_tap_pins {column row} {
  if {![info exists ::top_tap_cache]} {
    set ::top_tap_cache [top_tap_groups]
  }
  return [dict get $::top_tap_cache tap${column}_$row]
}

# Clock pins of a clock's registers, without slices and clock gates, from
# whose mean arrival the port budgets count
proc top_clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ne "mrl_slice" && ![string match ICG* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Early and late insertion of the slice view from its clock pin to its
# registers, in ps
proc top_slice_view_insertion {} {
  foreach library $::env(ADDITIONAL_LIBS) {
    if {![string match *mrl_slice* [file tail $library]]} {
      continue
    }
    set channel [open $library]
    set text [read $channel]
    close $channel
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}]
      if {![regexp $pattern $text -> value]} {
        error "clock taps: no $type in $library"
      }
      lappend values $value
    }
    return $values
  }
  error "clock taps: no slice view in ADDITIONAL_LIBS"
}

# The planned latency of one group and side, as the latency file states it
proc top_planned_latency {file group side} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "\nset_clock_latency -$side +(\[0-9.\]+) \\\$$group\n" $text -> value]} {
    error "clock taps: no -$side latency of $group in $file"
  }
  return $value
}
