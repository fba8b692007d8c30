# ============================================================================
# scan_stitch.tcl  Top scan chains stitched by clock and location
# ============================================================================

set block       [ord::get_db_block]
set chain_count $::env(TOP_SCAN_CHAINS)
set max_length  $::env(TOP_SCAN_MAX_LENGTH)

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

# Follows a clock pin back through buffers and clock gates to the port that
# feeds it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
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
  error "scan stitch: [[$iterm getInst] getName] has a clock from no port"
}

set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan stitch: [$inst getName] is clocked from $clock"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# A chain never mixes the clocks. The register clock gets the fewest chains
# that keep it within the length limit, and the core clock the rest.
set register_chains [expr {max(1, ([llength [dict get $flops reg_clk]] + $max_length - 1) / $max_length)}]
set chains_by_clock [dict create clk [expr {$chain_count - $register_chains}] reg_clk $register_chains]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each clock's flops are cut into horizontal bands of equal count, one a
# chain. Every scan pin is on the east edge, so a chain runs west along the
# lower half of its band and back east along the upper half.
set bands {}
dict for {clock members} $flops {
  set count [dict get $chains_by_clock $clock]
  set length [expr {([llength $members] + $count - 1) / $count}]
  if {$length > $max_length} {
    error "scan stitch: [llength $members] $clock flops in $count chains gives $length a chain,\
      limit $max_length"
  }
  set members [lsort -integer -index 2 [lsort -integer -index 1 $members]]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $band] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 1 [lrange $band $half end]]
    set y [lindex $band $half 2]
    lappend bands [list $clock $y [lmap entry [concat $west $east] {lindex $entry 0}]]
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The chain ports were placed with the floorplan. Bands and port pairs are
# matched in order of height, so that each chain leaves and returns near its
# own band.
proc port_y {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set pairs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set height [expr {([port_y $block "scan_in\[$chain\]"] + [port_y $block "scan_out\[$chain\]"]) / 2}]
  lappend pairs [list $chain $height]
}
set pairs [lsort -integer -index 1 $pairs]
set bands [lsort -integer -index 1 $bands]

# ----------------------------------------------------------------------------
# Connect
# ----------------------------------------------------------------------------

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

foreach band $bands pair $pairs {
  lassign $band clock y members
  set chain [lindex $pair 0]
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Chain input
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [output_net $block $flop]
  }

  # Chain output, in place of the tie cell of the RTL
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set ties {}
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net

  puts [format "scan chain %2d: %3d %-7s flops, band at y %.1f um" $chain [llength $members] $clock \
    [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
