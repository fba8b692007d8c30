# ============================================================================
# clock_groups.tcl  Clock sink groups of the top for planned latencies
# ============================================================================

source [file join [file dirname [info script]] clock_taps.tcl]

# ---- Gate groups -----------------------------------------------------------

# Each gate group sets the latency of its gates' clock pins and, on their
# outputs, of the registers behind them
set ::top_gate_groups [dict create \
  queue   {u_record_intake.g_queue*.u_icg} \
  column  {*.u_column_merge.*.u_icg} \
  centre  {*.u_centre_merge.*.u_icg} \
  output  {u_response_xbar.*.u_output.*.u_icg u_record_intake.u_stream.*.u_icg} \
  request {u_request_xbar.*.u_icg}]

proc top_gate_pins {patterns pin} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -hierarchical $pattern] {
      lappend pins [get_pins [get_full_name $cell]/$pin]
    }
  }
  return $pins
}

# Clock pins of the registers behind the given gates, through the buffers of
# their branches
proc top_gated_sinks {gate_pins} {
  set block [ord::get_db_block]
  set sinks {}
  set nets {}
  foreach pin $gate_pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lappend nets [[$inst findITerm GCLK] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $sinks
}

# ---- Ungated registers by tap ----------------------------------------------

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
  set block   [ord::get_db_block]
  set outline [top_outline_from_db]
  set groups  [dict create]

  # Every tap has a group, empty while the registers are not yet placed
  foreach column {0 1 2 3} {
    foreach row {south centre north} {
      dict set groups tap${column}_$row {}
    }
  }
  foreach pin [all_registers -clock_pins -clock clk] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
      continue
    }
    set iterm [$inst findITerm CLK]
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

# ---- All groups ------------------------------------------------------------

# Returns {NAME {clock CLOCK kind KIND pins PINS} ...}. Kind "clock" sets
# the clock's own latency (the ports count from it), "pins" the latency of
# the pins, and "slice" the pins of a hardened block, whose planned value
# must include the insertion of its view.
proc top_clock_groups {} {
  set groups [dict create]
  dict set groups clk     [list clock clk kind clock pins {}]
  dict set groups reg_clk [list clock reg_clk kind clock pins {}]
  set taps [top_tap_groups]
  foreach name [lsort [dict keys $taps]] {
    dict set groups $name [list clock clk kind pins pins [dict get $taps $name]]
  }
  dict set groups slices [list clock clk kind slice pins [get_pins u_slice*/clk]]
  dict for {name patterns} $::top_gate_groups {
    dict set groups ${name}_gates [list clock clk kind pins pins [top_gate_pins $patterns CLK]]
  }

  # A latency on a gate's output holds for every register behind it, so
  # these groups are measured at those registers
  dict for {name patterns} $::top_gate_groups {
    set pins [top_gate_pins $patterns GCLK]
    dict set groups ${name}_gated [list clock clk kind pins pins $pins sinks [top_gated_sinks $pins]]
  }
  return $groups
}

# Pins of one group, for the planned latencies. The groups are found once a
# read of the constraints, since the taps sort every register by location.
proc top_clock_group_pins {name} {
  if {![info exists ::top_clock_group_cache]} {
    set ::top_clock_group_cache [top_clock_groups]
  }
  if {![dict exists $::top_clock_group_cache $name]} {
    error "clock groups: no group $name"
  }
  return [dict get $::top_clock_group_cache $name pins]
}
