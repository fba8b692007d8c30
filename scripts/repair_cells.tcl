# ============================================================================
# repair_cells.tcl  Cells that one flow stage added, by net
# ============================================================================

source [file join [file dirname [info script]] timing_load.tcl]

set check "repair cells"
set stage [env_or_empty REPAIR_STAGE]

proc give_up {text} {
  say "repair cells: cannot run: $text"
  say "REPAIR CELLS FAIL"
  exit 1
}

# A net counts as wide from this many loads and as long from this reach of
# its farthest load from the driver, both counted below any added buffers.
set wide_loads 16
set long_reach_um 100.0
set largest_nets 12

# ----------------------------------------------------------------------------
# Database and the cells of the stage before
# ----------------------------------------------------------------------------

require_file $check [env_or_empty REPAIR_DB] "database of $stage"
if {[env_or_empty REPAIR_NAMES] eq ""} {
  give_up "no file named for the cell list of $stage (REPAIR_NAMES)"
}
read_db $::env(REPAIR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set before [dict create]
set previous [env_or_empty REPAIR_BEFORE]
if {$previous ne ""} {
  require_file $check $previous "cell list of the stage before $stage"
  set channel [open $previous]
  foreach name [split [string trim [read $channel]] \n] {
    dict set before $name 1
  }
  close $channel
  if {[dict size $before] == 0} {
    give_up "$previous lists no cells"
  }
}

# Taps, fill and decaps are left out, as in the flow's own cell counts
set names {}
set added [dict create]
set hold 0
set slices 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  lappend names $name
  if {[$master isBlock]} {
    incr slices
  }
  if {[string match hold* $name]} {
    incr hold
  }
  if {$previous ne "" && ![dict exists $before $name]} {
    dict set added $name $inst
  }
}
if {[llength $names] == 0} {
  give_up "$::env(REPAIR_DB) holds no cells"
}
set channel [open $::env(REPAIR_NAMES) w]
puts $channel [join [lsort $names] \n]
close $channel

set kept 0
foreach name $names {
  if {[dict exists $before $name]} {
    incr kept
  }
}
set removed [expr {$previous eq "" ? 0 : [dict size $before] - $kept}]

say [format "repair cells: %-9s %6d cells, %d of them slices, %5d hold buffers" \
  $stage [llength $names] $slices $hold]
if {$previous eq ""} {
  say "REPAIR CELLS DONE"
  exit 0
}
say [format "repair cells: %-9s %6d added, %d removed since %s" $stage [dict size $added] $removed \
  [file rootname [file tail $previous]]]

# ----------------------------------------------------------------------------
# Root net of each added cell
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The root is the net of the earlier stage that an added repeater hangs
# on, found back through the repeaters added with it.
proc root_of {inst} {
  global added roots
  set name [$inst getName]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set net [input_net $inst]
  set root $net
  if {$net ne ""} {
    set driver [driver_of $net]
    if {$driver ne "" && [dict exists $added [$driver getName]] && [is_repeater $driver]} {
      set root [root_of $driver]
    }
  }
  dict set roots $name $root
  return $root
}

# The register or port behind a root net, through the inverters and
# buffers of synthesis
proc source_of {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      return [expr {$port eq "" ? [$net getName] : [$port getName]}]
    }
    if {![is_repeater $driver] || [input_net $driver] eq ""} {
      return [$driver getName]
    }
    set net [input_net $driver]
  }
  return [$net getName]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Locations of the loads below a root net, through the added repeaters
proc tree_loads {net} {
  global added
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $added [$inst getName]] && [is_repeater $inst] && [output_net $inst] ne ""} {
      lappend loads {*}[tree_loads [output_net $inst]]
    } else {
      lappend loads [centre [$inst getBBox]]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend loads [centre [$port getBBox]]
    }
  }
  return $loads
}

proc root_facts {net} {
  global dbu
  set driver [driver_of $net]
  if {$driver ne ""} {
    set origin [centre [$driver getBBox]]
    set driver_name [$driver getName]
  } else {
    set port [lindex [$net getBTerms] 0]
    set origin [centre [$port getBBox]]
    set driver_name [$port getName]
  }
  set loads [tree_loads $net]
  set reach 0
  foreach load $loads {
    set reach [expr {max($reach, abs([lindex $load 0] - [lindex $origin 0]) + abs([lindex $load 1] - [lindex $origin 1]))}]
  }
  dict create driver $driver_name source [source_of $net] loads [llength $loads] \
    reach [expr {double($reach) / $dbu}]
}

# ----------------------------------------------------------------------------
# Net type
# ----------------------------------------------------------------------------

set roots [dict create]
set facts [dict create]
set types {tie "tie cells" port "port buffers" scan_enable "scan enable tree" clock "clock tree"
           hold "hold buffers" reset "reset distribution" wide "fanout" long "long wire"
           short "slew, load or timing, short net" other "others"}
set by_type [dict create]
set by_net [dict create]
dict for {name inst} $added {
  set master [[$inst getMaster] getName]
  set root ""
  if {[is_repeater $inst]} {
    set root [root_of $inst]
  }
  set net_name ""
  if {$root ne ""} {
    set net_name [$root getName]
    if {![dict exists $facts $net_name]} {
      dict set facts $net_name [root_facts $root]
    }
    set fact [dict get $facts $net_name]
  }

  if {[string match TIE* $master]} {
    set type tie
  } elseif {[regexp {^(input|output|port_buffer)[0-9]*$|^scan_(in|out)[0-9]+_repeater} $name]} {
    set type port
  } elseif {[string match scan_enable* $name] || ($root ne "" && [dict get $fact source] eq "scan_en")} {
    set type scan_enable
  } elseif {[regexp {^(clkbuf_|clknet_|clk_|reg_clk_)} $name] || [string match ICG* $master]} {
    set type clock
  } elseif {[string match hold* $name]} {
    set type hold
  } elseif {$root eq ""} {
    set type other
  } elseif {[string match u_reset_dist.* [dict get $fact source]]} {
    set type reset
  } elseif {[dict get $fact loads] >= $wide_loads} {
    set type wide
  } elseif {[dict get $fact reach] >= $long_reach_um} {
    set type long
  } else {
    set type short
  }
  dict lappend by_type $type $name
  if {$root ne "" && $type ni {port hold clock}} {
    dict lappend by_net $net_name $type
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

say ""
say [format "%-34s %7s %7s" "added at $stage, by net" cells nets]
dict for {type label} $types {
  if {![dict exists $by_type $type]} {
    continue
  }
  set cells [dict get $by_type $type]
  set nets {}
  foreach name $cells {
    set inst [dict get $added $name]
    if {[is_repeater $inst] && [root_of $inst] ne ""} {
      lappend nets [[root_of $inst] getName]
    }
  }
  say [format "%-34s %7d %7s" $label [llength $cells] [llength [lsort -unique $nets]]]
}
say [format "%-34s %7d" total [dict size $added]]

# The flow's steps name their cells by a prefix and a count
set prefixes [dict create]
dict for {type cells} $by_type {
  foreach name $cells {
    if {[regexp {[.$\\]|^_} $name] || ![regexp {^[A-Za-z]+(?:_[A-Za-z]+)*} $name prefix]} {
      set prefix "(other names)"
    }
    dict incr prefixes "[dict get $types $type]\t$prefix"
  }
}
say ""
say [format "%-34s %-24s %7s" "added at $stage, by name" prefix cells]
foreach key [lsort [dict keys $prefixes]] {
  lassign [split $key \t] label prefix
  say [format "%-34s %-24s %7d" $label $prefix [dict get $prefixes $key]]
}

set ranked {}
dict for {net kinds} $by_net {
  lappend ranked [list $net [llength $kinds] [lindex $kinds 0]]
}
set ranked [lrange [lsort -integer -decreasing -index 1 [lsort -index 0 $ranked]] 0 [expr {$largest_nets - 1}]]
if {[llength $ranked]} {
  say ""
  say [format "%-20s %6s  %-32s %6s %9s  %s" "largest nets" cells type loads "reach um" "register or port behind"]
  foreach entry $ranked {
    lassign $entry net count type
    set fact [dict get $facts $net]
    say [format "%-20s %6d  %-32s %6d %9.1f  %s" $net $count [dict get $types $type] \
      [dict get $fact loads] [dict get $fact reach] [string map {\\ {}} [dict get $fact source]]]
  }
}
say "REPAIR CELLS DONE"
