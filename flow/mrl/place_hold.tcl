# ============================================================================
# place_hold.tcl  Gate taps and clock-plan hold padded at placement
# ============================================================================

source [file join [file dirname [info script]] clock_taps.tcl]

# ----------------------------------------------------------------------------
# Clock gates on the tap of their registers
# ----------------------------------------------------------------------------

# A gate that the placer left on another tap than most of its registers
# clocks them through a branch from that tap, so a path from its registers
# to their neighbours on the other gate crosses two taps (skid_data[42] to
# main_data[42] of response channel 0, 82 ps apart in run I3). Such a gate
# moves to the middle of its registers on their own tap.
set block   [ord::get_db_block]
set outline [top_outline_from_db]
set units   [$block getDbUnitsPerMicron]
set moved   0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate_tap [top_tap_of_point $outline {*}[top_sink_point [$inst findITerm CLK]]]
  set points [dict create]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set point [top_sink_point $iterm]
      dict lappend points [top_tap_of_point $outline {*}$point] $point
    }
  }
  set tap ""
  set count 0
  dict for {candidate list} $points {
    if {[llength $list] > $count} {
      set tap $candidate
      set count [llength $list]
    }
  }
  if {$tap eq "" || $tap eq $gate_tap} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point [dict get $points $tap] {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point [dict get $points $tap] {lindex $point 1}]] / $count}]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  incr moved
  puts "place hold: [$inst getName] moved from tap [join $gate_tap _] to [join $tap _] ($count registers)"
}
if {$moved} {
  detailed_placement
}
puts "place hold: $moved clock gates moved onto their registers' tap"

# ----------------------------------------------------------------------------
# Planned latencies
# ----------------------------------------------------------------------------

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
