# ============================================================================
# hold_gap.tcl  Routed hold of the flow against sign-off's
# ============================================================================

source [file join [file dirname [info script]] timing_load.tcl]

set check "hold gap"
set endpoints 100

proc give_up {text} {
  say "hold gap: cannot run: $text"
  say "HOLD GAP FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Routed top as the flow reads it
# ----------------------------------------------------------------------------

foreach {variable what} {GAP_DB "routed database" GAP_SPEF "flow parasitics" GAP_REFERENCE "sign-off slacks"} {
  require_file $check [env_or_empty $variable] $what
}
set margin [env_or_empty GAP_MARGIN]
if {![string is double -strict $margin]} {
  give_up "GAP_MARGIN is '$margin', not the routed repair's hold margin in ps"
}
if {[env_or_empty CHECK_LIBS] eq "" || [env_or_empty GAP_SDC] eq ""} {
  give_up "no Liberty files or no constraints"
}
foreach library $::env(CHECK_LIBS) {
  require_file $check $library "Liberty file"
  read_liberty $library
}
read_db $::env(GAP_DB)
read_spef $::env(GAP_SPEF)

# Port budgets count from the mean clock arrival on the extracted tree
set ::clock_tree_built 1
foreach sdc $::env(GAP_SDC) {
  require_file $check $sdc "constraints"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set flow_slack {}
foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  dict set flow_slack [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
}
if {[dict size $flow_slack] == 0} {
  give_up "$::env(GAP_DB) has no hold endpoint"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set reference [signoff_slacks $check $::env(GAP_REFERENCE) min]
set compared [lsort -unique [concat [worst_of $flow_slack $endpoints] [worst_of $reference $endpoints]]]

set gaps {}
foreach pin $compared {
  if {![dict exists $flow_slack $pin] || ![dict exists $reference $pin]} {
    give_up "$pin is timed on one side only"
  }
  lappend gaps [list [expr {[dict get $flow_slack $pin] - [dict get $reference $pin]}] $pin]
}
set gaps [lsort -real -decreasing -index 0 $gaps]
set values [lmap entry $gaps { lindex $entry 0 }]
set largest [lindex $values 0]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set over 0
foreach value $values {
  if {$value >= $margin} {
    incr over
  }
}

say [format "hold gap: %s with %s, against %s" $::env(GAP_DB) $::env(GAP_SPEF) $::env(GAP_REFERENCE)]
say [format "hold gap: worst hold %.1f ps in the flow, %.1f ps in sign-off" \
  [tcl::mathfunc::min {*}[dict values $flow_slack]] [tcl::mathfunc::min {*}[dict values $reference]]]
say [format "%9s %9s %9s  %s" sign-off flow gap endpoint]
foreach entry [lrange $gaps 0 9] {
  lassign $entry gap pin
  say [format "%9.1f %9.1f %9.1f  %s" [dict get $reference $pin] [dict get $flow_slack $pin] $gap $pin]
}

# Sign-off's hold is the flow's less the gap, so a gap under the margin that
# the routed repair keeps leaves every repaired endpoint met at sign-off
set verdict [expr {$over ? "FAIL" : "PASS"}]
say [format "hold gap: %d endpoints, gap largest %.1f ps, mean %.1f ps, smallest %.1f ps, %d at or over the margin of %.1f ps  %s" \
  [llength $values] $largest $mean [lindex $values end] $over $margin $verdict]
say "HOLD GAP $verdict"
exit [expr {$over ? 1 : 0}]
