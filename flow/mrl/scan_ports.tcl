# ============================================================================
# scan_ports.tcl  Repeaters between distant chains and their ports
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set outline  [top_outline_from_db]
set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set segment  $::env(TOP_SCAN_PORT_SEGMENT)
set ::top_scan_port_master [[ord::get_db] findMaster $::env(TOP_SCAN_PORT_BUFFER)]
set channel_y [expr {[dict get $outline y0] + [dict get $outline slice_height] \
                     + [dict get $outline channel_y] / 2.0}]

# The register clock's chain lies in the west strip and its ports on the
# east edge. Repair buffers such a wire every 30 um or so, more than the
# scan shift check follows between two flops, so a chain end further than
# four segments from its port gets its own repeaters along the centre
# channel, and these are kept from repair.
proc scan_repeater {name x y input} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::top_scan_port_master $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Points along the channel from x_from to x_to, one a segment
proc channel_points {x_from x_to y} {
  set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $::env(TOP_SCAN_PORT_SEGMENT))))}]
  set points {}
  for {set step 0} {$step <= $count} {incr step} {
    lappend points [list [expr {$x_from + ($x_to - $x_from) * $step / double($count)}] $y]
  }
  return $points
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc bterm_xy {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

set kept {}
for {set chain 0} {$chain < $::env(TOP_SCAN_CHAINS)} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # --------------------------------------------------------------------------
  # Input side: port, repeaters, first flop
  # --------------------------------------------------------------------------

  set net [$scan_in getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "scan ports: scan_in\[$chain\] has [llength $loads] loads"
  }
  set first [lindex $loads 0]
  lassign [bterm_xy $scan_in] port_x port_y
  lassign [iterm_xy $first] flop_x flop_y
  if {abs($port_x - $flop_x) + abs($port_y - $flop_y) > 4 * $segment} {
    $first disconnect
    set current $net
    set index 0
    foreach point [channel_points [expr {$port_x - $segment / 2.0}] [expr {$flop_x + $segment / 2.0}] $channel_y] {
      set current [scan_repeater scan_in${chain}_repeater[incr index] {*}$point $current]
      lappend kept [$current getName]
    }
    $first connect $current
    puts "scan ports: scan_in\[$chain\] reaches its chain through $index repeaters"
  }

  # --------------------------------------------------------------------------
  # Output side: last flop, repeaters, port
  # --------------------------------------------------------------------------

  set net [$scan_out getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "scan ports: scan_out\[$chain\] has no driver"
  }
  lassign [bterm_xy $scan_out] port_x port_y
  lassign [iterm_xy $driver] flop_x flop_y
  if {abs($port_x - $flop_x) + abs($port_y - $flop_y) > 4 * $segment} {
    $scan_out disconnect
    set current $net
    set index 0
    foreach point [channel_points [expr {$flop_x + $segment / 2.0}] [expr {$port_x - $segment / 2.0}] $channel_y] {
      set current [scan_repeater scan_out${chain}_repeater[incr index] {*}$point $current]
      lappend kept [$current getName]
    }
    $scan_out connect $current
    puts "scan ports: scan_out\[$chain\] leaves its chain through $index repeaters"
  }
}

foreach name $kept {
  set_dont_touch [get_nets $name]
  set_dont_touch [get_cells [string range $name 0 end-4]]
}
