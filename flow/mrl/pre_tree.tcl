# ============================================================================
# pre_tree.tcl  Planned clock latencies for floorplan and placement
# ============================================================================

source [file join [file dirname [info script]] tree_latency.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]

# Written into the floorplan's SDC, which every placement stage reads
read_sdc $::env(TOP_PRE_TREE_SDC)

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Every clock gate and slice must carry an early and a late latency, or its
# enable and boundary paths fall back to the clock of the trunk registers.
set block [ord::get_db_block]
set expected {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [string map {\\ {}} [$inst getName]]
  if {[string match ICG* [$master getName]]} {
    lappend expected $name/CLK $name/GCLK
  } elseif {[$master isBlock]} {
    lappend expected $name/clk
  }
}

set latencies [tree_latency_pins]
set missing {}
foreach pin $expected {
  set sides [expr {[dict exists $latencies pin $pin] ? [dict get $latencies pin $pin] : {}}]
  if {[lsort -unique $sides] ne {-max -min}} {
    lappend missing $pin
  }
}
if {[llength $missing]} {
  error "pre tree: [llength $missing] clock pins without an early and a late latency, [lindex $missing 0] first"
}
puts "pre tree: latencies on [llength $expected] clock pins of gates and slices"
