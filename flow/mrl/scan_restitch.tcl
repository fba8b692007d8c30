# ============================================================================
# scan_restitch.tcl  Top scan chains stitched again by clock leaf
# ============================================================================

# The chains are first stitched by place, before the tree exists, and then
# cross from one clock leaf to another at almost every flop. Each crossing
# carries the skew between two leaves and the derate below their common
# buffer, which hold repair pads. Once the tree stands, every chain is
# rebuilt from whole leaves: the flops of one leaf follow each other, and a
# chain changes leaf only between groups. Chains keep their ports, their
# clock and their port repeaters, and no chain exceeds the length limit.

# Every chain also keeps the flop at each of its ports, the first after
# scan_in and the last before scan_out, so that placement already times the
# port paths that sign-off times. A new flop at a port was fed by its
# neighbour at placement and by the port's wire at sign-off, and read up to
# 720 ps more slack at placement (scan inputs of run T40).

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set max_length $::env(TOP_SCAN_MAX_LENGTH)

proc restitch_is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc restitch_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc restitch_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Chain ends as they stand
# ----------------------------------------------------------------------------

# The head of a chain is the net that feeds its first scan input, behind the
# port and any repeaters. The tail is the pin on the last flop's output net
# that leads to the port: a repeater input, or the port itself.
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
    continue
  }

  set head [$scan_in getNet]
  set first "NULL"
  for {set depth 0} {$depth < 64 && $first eq "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$head getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[restitch_is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        set first $inst
      } elseif {[restitch_is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$first eq "NULL"} {
      if {$next eq "NULL"} {
        break
      }
      set head $next
    }
  }
  # A slice's chain has no top flop on it and keeps its wiring
  if {$first eq "NULL"} {
    continue
  }

  set tail $scan_out
  set net [$scan_out getNet]
  set last "NULL"
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      error "scan restitch: scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {[restitch_is_scan_flop $inst]} {
      set last $inst
      break
    }
    if {![restitch_is_buffer $inst]} {
      error "scan restitch: scan_out\[$chain\] is driven by [$inst getName]"
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  if {$last eq "NULL"} {
    error "scan restitch: no flop found behind scan_out\[$chain\]"
  }
  lappend chains [dict create index $chain head $head tail $tail first $first last $last]
}

# ----------------------------------------------------------------------------
# Flops by clock and leaf
# ----------------------------------------------------------------------------

# The clock of a flop is found from the port behind its tree, as at the
# first stitch, and its leaf is the net on its clock pin.
proc restitch_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan restitch: [[$iterm getInst] getName] has a clock from no port"
}

set chain_ends [dict create]
foreach entry $chains {
  dict set chain_ends [[dict get $entry first] getName] 1
  dict set chain_ends [[dict get $entry last] getName] 1
}

set leaves [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![restitch_is_scan_flop $inst]} {
    continue
  }
  if {[dict exists $chain_ends [$inst getName]]} {
    incr flop_count
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set clock [restitch_clock_port $clock_pin]
  set leaf [[$clock_pin getNet] getName]
  set arrival [get_property [sta::db_to_sta_pin $clock_pin] arrival_max_rise]
  dict lappend leaves [list $clock $leaf] [list $inst {*}[restitch_xy $inst] $arrival]
  incr flop_count
}

set chains_by_clock [dict create]
foreach entry $chains {
  dict lappend chains_by_clock [restitch_clock_port [[dict get $entry last] findITerm CLK]] $entry
}

# ----------------------------------------------------------------------------
# Groups of leaves, one a chain
# ----------------------------------------------------------------------------

# One group entry per leaf: {leaf flops x y arrival}, with the centre and
# the mean clock arrival of its flops.
proc restitch_group_entry {leaf flops} {
  set x 0.0
  set y 0.0
  set arrival 0.0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 1]}]
    set y [expr {$y + [lindex $flop 2]}]
    set arrival [expr {$arrival + [lindex $flop 3]}]
  }
  set count [llength $flops]
  return [list $leaf $flops [expr {$x / $count}] [expr {$y / $count}] [expr {$arrival / $count}]]
}

proc restitch_flops_in {entries} {
  set count 0
  foreach entry $entries {
    incr count [llength [lindex $entry 1]]
  }
  return $count
}

# Cuts the leaves into the given number of groups of about equal flop
# count, across the longer side of their spread each time, so that every
# group is compact.
proc restitch_bisect {entries groups} {
  if {$groups <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 2}]
  set ys [lmap entry $entries {lindex $entry 3}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 2 : 3}]
  set sorted [lsort -real -index $axis $entries]

  set lower [expr {$groups / 2}]
  set target [expr {[restitch_flops_in $sorted] * double($lower) / $groups}]
  set count 0
  set cut 0
  foreach entry $sorted {
    set size [llength [lindex $entry 1]]
    if {$cut > 0 && abs($count + $size - $target) > abs($count - $target)} {
      break
    }
    incr count $size
    incr cut
  }
  set cut [expr {max(1, min($cut, [llength $sorted] - 1))}]
  return [concat [restitch_bisect [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
                 [restitch_bisect [lrange $sorted $cut end] [expr {$groups - $lower}]]]
}

# Leaves of a group in a loop around its centre, from the angle of the
# chain's first flop, so that the chain leaves and returns near its ends.
# Of the two directions, the one whose steps to a later leaf add up to
# less is taken, since a step to a later clock is what hold pads.
proc restitch_loop {entries start} {
  set cx [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / double([llength $entries])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]] / double([llength $entries])}]
  set origin [expr {atan2([lindex $start 1] - $cy, [lindex $start 0] - $cx)}]
  set keyed {}
  foreach entry $entries {
    set angle [expr {atan2([lindex $entry 3] - $cy, [lindex $entry 2] - $cx) - $origin}]
    while {$angle < 0} {
      set angle [expr {$angle + 2 * acos(-1)}]
    }
    lappend keyed [list $angle $entry]
  }
  set forward [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  set backward [lreverse $forward]
  set best $forward
  set best_cost ""
  foreach order [list $forward $backward] {
    set cost 0.0
    for {set step 1} {$step < [llength $order]} {incr step} {
      set rise [expr {[lindex $order $step 4] - [lindex $order [expr {$step - 1}] 4]}]
      set cost [expr {$cost + max(0.0, $rise)}]
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $order
      set best_cost $cost
    }
  }
  return $best
}

# Flops of one leaf, nearest first from the point where the chain enters
proc restitch_walk {flops point} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set distance [restitch_distance $point [lrange [lindex $flops $index] 1 2]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    lappend order [lindex $flop 0]
    set point [lrange $flop 1 2]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Order of every chain
# ----------------------------------------------------------------------------

set plan {}
dict for {clock entries} $chains_by_clock {
  set groups {}
  dict for {key flops} $leaves {
    if {[lindex $key 0] eq $clock} {
      lappend groups [restitch_group_entry [lindex $key 1] $flops]
    }
  }
  if {[llength $groups] == 0} {
    error "scan restitch: chains of $clock but no $clock flops"
  }
  set parts [restitch_bisect $groups [llength $entries]]

  # Groups and chains are matched by height, as the ports are
  set parts [lsort -command {apply {{a b} {
    set ya [expr {[tcl::mathop::+ {*}[lmap entry $a {lindex $entry 3}]] / double([llength $a])}]
    set yb [expr {[tcl::mathop::+ {*}[lmap entry $b {lindex $entry 3}]] / double([llength $b])}]
    expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}
  }}} $parts]
  set entries [lsort -command {apply {{a b} {
    set ya [lindex [restitch_xy [dict get $a first]] 1]
    set yb [lindex [restitch_xy [dict get $b first]] 1]
    expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}
  }}} $entries]

  foreach part $parts entry $entries {
    set first [dict get $entry first]
    set last [dict get $entry last]
    set start [restitch_xy $first]
    set members [list $first]
    set point $start
    foreach group [restitch_loop $part $start] {
      set walked [restitch_walk [lindex $group 1] $point]
      lappend members {*}$walked
      set point [restitch_xy [lindex $walked end]]
    }
    if {$last ne $first} {
      lappend members $last
    }
    if {[llength $members] > $max_length} {
      error "scan restitch: chain [dict get $entry index] would hold [llength $members] flops, limit $max_length"
    }
    lappend plan [list $entry $clock $members [llength $part]]
  }
}

# ----------------------------------------------------------------------------
# Connect
# ----------------------------------------------------------------------------

# Only scan inputs and the tails move. Every flop output keeps its net and
# its functional loads, so the function in the functional mode is unchanged.
# The port repeaters and their nets are kept from repair, and are released
# while their pins move.
set held_nets {}
set held_insts {}
foreach item $plan {
  set entry [lindex $item 0]
  set head [dict get $entry head]
  if {[$head isDoNotTouch]} {
    $head setDoNotTouch 0
    lappend held_nets $head
  }
  set tail [dict get $entry tail]
  if {![catch {$tail getInst} inst]} {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held_insts $inst
    }
  }
}

set scan_inputs {}
foreach inst [$block getInsts] {
  if {[restitch_is_scan_flop $inst]} {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend scan_inputs [[$si getNet] getName]
    }
    $si disconnect
  }
}

proc restitch_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

set stitched 0
foreach item $plan {
  lassign $item entry clock members leaf_count
  set net [dict get $entry head]
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [restitch_output_net $block $inst]
  }
  set tail [dict get $entry tail]
  $tail disconnect
  $tail connect $net
  incr stitched [llength $members]
  puts [format "scan restitch: chain %2d %-7s %3d flops from %3d leaves" \
    [dict get $entry index] $clock [llength $members] $leaf_count]
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
if {$stitched != $flop_count} {
  error "scan restitch: $stitched of $flop_count scan flops stitched"
}

# ----------------------------------------------------------------------------
# Buffers left without loads
# ----------------------------------------------------------------------------

# Placement repair buffered some scan wires. A buffer whose loads were only
# scan inputs now drives nothing and is removed, and so is the chain of
# buffers in front of it.
set removed 0
set pending $scan_inputs
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [restitch_driver $net]
  if {$driver eq "NULL" || ![restitch_is_buffer [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend pending [$input getName]
  }
}
puts "scan restitch: $stitched flops in [llength $plan] chains, $removed scan buffers removed"
