# ============================================================================
# cts.tcl  Trunk and gated branches before the clock tree
# ============================================================================

# Planned latencies off
source [file join [file dirname [info script]] pre_tree_clear.tcl]

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------

# The west-strip region is closed to every cell outside its group, so the
# tree's buffers for the register block would land east of the strip. The
# registers are placed by now, and the region is dropped.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_trunk.tcl]

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# Options of the router's own tree builder
if {[info exists ::env(PNR_CTS_TCL)] && $::env(PNR_CTS_TCL) ne ""} {
  source $::env(PNR_CTS_TCL)
}

# The branches behind the clock gates are built first. The trees below the
# taps are built next, by the flow, and then see the delay behind each gate
# and balance it against the ungated registers. Built in the same call as
# the taps, the gated branches are not balanced against the rest.
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated
puts "cts: [llength $gated] gated branches built"

set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [concat $::top_clock_taps reg_clk]]]
