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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

slice_stage_report cts $::env(REPORTS_DIR)/slice_cts.rpt
