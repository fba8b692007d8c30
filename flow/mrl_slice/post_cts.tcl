# ============================================================================
# post_cts.tcl  Constraints, checks and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SLICE_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_setup -verbose

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# The SRAMs must be clocked with the registers that they talk to. A tree
# builder that gives them a tree of their own clocks them far off the
# registers, and the flow stops here then.
set register_pins {}
set macro_pins {}
set block [ord::get_db_block]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}
foreach scene {slow fast} {
  set times [dict values [slice_pin_arrivals $register_pins $scene]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict for {name time} [slice_pin_arrivals $macro_pins $scene] {
    set offset [expr {$time - $mean}]
    puts [format "post cts: %-34s %6.1f ps from the register mean at %s" $name $offset $scene]
    if {abs($offset) > $::env(SLICE_MACRO_CLOCK_OFFSET)} {
      error "post cts: $name is clocked [format %.1f $offset] ps from the registers at $scene,\
        over the $::env(SLICE_MACRO_CLOCK_OFFSET) ps allowed"
    }
  }
}

slice_stage_report cts_tree $::env(REPORTS_DIR)/slice_cts_tree.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells whose paths meet with more than SLICE_FREE_SLACK above the worst
# slack keep their size and logic through the repairs of the tree and the
# global route, which then work on the worst paths and pad hold. The repair
# sizes all cells together for area, also on paths that meet, and at release
# 1.1 it rebuilt the select of 28 lane data registers, which then took 77 ps
# more than placement had timed them with.
set bound [expr {[worst_slack -max] + $::env(SLICE_FREE_SLACK)}]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    continue
  }
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin_slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
      set slack $pin_slack
    }
  }
  if {$slack eq "" || $slack >= $bound} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts [format "post cts: %d cells kept as placed, slack %.1f ps or more" [llength $held] $bound]

# Hold buffers stay off the endpoints within SLICE_HOLD_SETUP_GAP of the
# worst setup slack, so that padding never makes the worst paths worse. The
# setup margin given here replaces the flow's, which the helper puts first.
repair_timing_helper -setup
proc hold_setup_margin {} {
  expr {max($::env(SETUP_SLACK_MARGIN), [worst_slack -max] + $::env(SLICE_HOLD_SETUP_GAP))}
}
repair_timing_helper -hold -setup_margin [hold_setup_margin]
detailed_placement

# Global routing reads hold at the fast corner a few ps worse than the
# placement estimate, and its repair padded lane counters whose setup the
# tree stage had timed without that padding. Hold is therefore repaired once
# more, to the same margin, on a trial global route here.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
repair_timing_helper -hold -setup_margin [hold_setup_margin]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The cells stay as placed through the repair on the global route, and are
# freed after it.
set names [open $::env(OBJECTS_DIR)/slice_held_cells.txt w]
foreach inst $held {
  puts $names [$inst getName]
}
close $names

slice_stage_report cts $::env(REPORTS_DIR)/slice_cts.rpt
