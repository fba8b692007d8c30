# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set chain_count $::env(SLICE_SCAN_CHAINS)
set max_length  $::env(SLICE_SCAN_MAX_LENGTH)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
set length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$flop_count == 0 || $length > $max_length} {
  error "scan stitch: $flop_count flops in $chain_count chains gives $length a chain,\
    limit $max_length"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The slice is cut into vertical strips of equal flop count, one a chain.
# Every scan pin is on the north edge, so each chain runs south along the
# west half of its strip and back north along the east half.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up   [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  lappend chains [lmap entry [concat $down $up] {lindex $entry 0}]
}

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

set chain 0
foreach members $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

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

  puts [format "scan chain %2d: %3d flops" $chain [llength $members]]
  incr chain
}
