# ============================================================================
# place_hold.tcl  Hold of the clock plan padded at placement
# ============================================================================

# The planned latencies are assigned again after legalization, so that
# every register carries the latency of the tap that it will hang on
read_sdc $::env(TOP_CONSTRAINTS)
source [file join [file dirname [info script]] pre_tree.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Ports and clk to reg_clk paths share no clock path between launch and
# capture, so the planned early and late latencies already give their
# sign-off need, and placement times the buffers that they take
set ::top_hold_plan_margin $::env(TOP_PLACE_HOLD_MARGIN)

# The placement stages drop the repair's setup margin, so it comes back
# under a name of its own
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_PLACE_SETUP_MARGIN)
source [file join [file dirname [info script]] hold_plan.tcl]
unset ::top_hold_plan_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Constraints of the placed top
# ----------------------------------------------------------------------------

# Legalization may move a register across a tap boundary, so the latencies
# are assigned once more, and this file replaces the placement's constraints
read_sdc $::env(TOP_CONSTRAINTS)
source [file join [file dirname [info script]] pre_tree.tcl]
estimate_parasitics -placement
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_5_place_dp.sdc
puts [format "place hold: setup %.1f ps, hold %.1f ps with the planned latencies" \
  [worst_slack -max] [worst_slack -min]]
