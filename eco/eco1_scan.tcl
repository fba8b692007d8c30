# ============================================================================
# eco1_scan.tcl  New ECO 1 flops stitched into the top's chains
# ============================================================================

read_db $::env(ECO1_LAYOUT_DIR)/2_place.odb

set block      [ord::get_db_block]
set max_length 400
set touched    [dict create]

set new_flops {}
set handle [open $::env(ECO1_LAYOUT_DIR)/1_edit.added]
foreach name [split [string trim [read $handle]] \n] {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
close $handle

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Follows a clock pin back through buffers and clock gates to its port
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# The scan input or scan output port that a net reaches through buffers and
# inverter pairs. Returns {kind term flop}, term being the SI pin or port.
proc scan_step {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $iterm $inst]
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set next [scan_step [[$inst findITerm Y] getNet]]
      if {[llength $next]} {
        return $next
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Chains as they stand
# ----------------------------------------------------------------------------

set chain_of [dict create]
for {set chain 0} {$chain < $::env(TOP_SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while 1 {
    set step [scan_step $net]
    if {![llength $step]} {
      error "eco1 scan: chain $chain breaks after [llength $members] flops, at [$net getName]: [lmap i [$net getITerms] {list [[$i getInst] getName] [[[$i getInst] getMaster] getName] [[$i getMTerm] getName]}]"
    }
    lassign $step kind term end
    if {$kind eq "port"} {
      if {$end ne "scan_out\[$chain\]"} {
        error "eco1 scan: chain $chain ends on $end"
      }
      break
    }
    lappend members $end
    dict set chain_of $end $chain
    set net [[$end findITerm QN] getNet]
  }
  set length($chain) [llength $members]
  set clocks [lsort -unique [lmap flop $members {clock_of $flop}]]
  if {[llength $clocks] != 1} {
    error "eco1 scan: chain $chain holds the clocks $clocks"
  }
  set chain_clock($chain) $clocks
  set chain_members($chain) $members
}
set chain_count $chain
puts "eco1 scan: $chain_count chains traced"

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Each new flop goes right after the nearest chained flop of its own clock
# whose chain has room. It takes over the scan input net of the next flop,
# whose buffers stay where they are, and the next flop's scan input moves to
# the new flop's QN. The last flop of a chain is passed over: its scan
# output runs through the port's repeaters, which the tree stage keeps
# untouched, to the port.
set chain_last [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set chain_last [lindex $chain_members($chain) end] 1
}
set before [array get length]
foreach flop $new_flops {
  set clock [clock_of $flop]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance inf
  dict for {member chain} $chain_of {
    if {$chain_clock($chain) ne $clock || $length($chain) >= $max_length} {
      continue
    }
    if {[dict exists $chain_last $member]} {
      continue
    }
    lassign [$member getLocation] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $member
    }
  }
  if {$best eq ""} {
    error "eco1 scan: no chain of $clock with room for [$flop getName]"
  }
  set chain [dict get $chain_of $best]

  lassign [scan_step [[$best findITerm QN] getNet]] kind term end
  set from [$term getNet]
  set to [[$flop findITerm QN] getNet]
  $term disconnect
  $term connect $to
  [$flop findITerm SI] connect $from
  dict set touched [$from getName] 1
  dict set touched [$to getName] 1
  dict set chain_of $flop $chain
  incr length($chain)
}

foreach {chain count} $before {
  if {$length($chain) != $count} {
    puts [format "eco1 scan: chain %2d %-7s %3d flops, was %3d" $chain $chain_clock($chain) $length($chain) $count]
  }
}

set handle [open $::env(ECO1_LAYOUT_DIR)/3_scan.touched w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

write_db $::env(ECO1_LAYOUT_DIR)/3_scan.odb
write_def $::env(ECO1_LAYOUT_DIR)/3_scan.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO1_LAYOUT_DIR)/3_scan.v
