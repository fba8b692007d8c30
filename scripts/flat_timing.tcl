# ============================================================================
# flat_timing.tcl  Setup and hold across both levels, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] timing_load.tcl]

set check "flat timing"
set mode   [env_or_empty CHECK_MODE]
set corner [env_or_empty CHECK_CORNER]
if {$mode ni {func shift} || $corner ni {slow fast}} {
  say "$check: cannot run: mode '$mode' and corner '$corner' are not func or shift, slow or fast"
  say "FLAT TIMING FAIL"
  exit 1
}

set level [load_level $check]
require_file $check [env_or_empty CHECK_SDC] "constraints of mode $mode"
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics cover every driver
# ----------------------------------------------------------------------------

# A driver whose net has no load has no wire, so it is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  say "$check: cannot run: unread parasitic annotation report"
  say "FLAT TIMING FAIL"
  exit 1
}
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e12} {
    say "$check: cannot run: no timed path"
    say "FLAT TIMING FAIL"
    exit 1
  }
}

# Worst paths that cross a slice boundary, among the worst of each kind
proc slice_of {pin} {
  if {[regexp {^(u_slice[0-7])/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

proc worst_crossing {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -sort_by_slack] {
    set from [slice_of [get_property $path startpoint]]
    set to   [slice_of [get_property $path endpoint]]
    if {$from ne $to} {
      set slack [get_property $path slack]
      return [format "%.1f ps (%s to %s, %s)" $slack $from $to [get_full_name [get_property $path endpoint]]]
    }
  }
  return "none among the worst 2000"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

say [format "%-6s %-6s %12s %12s %12s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
say [format "%-6s %-6s %12.1f %12.1f %12.1f %12.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
say "loaded drivers without parasitics: [llength $unannotated] of $listed listed"
if {$level eq "mrl"} {
  say "worst setup across a slice boundary: [worst_crossing max]"
  say "worst hold across a slice boundary:  [worst_crossing min]"
}

set failures {}
if {$setup_wns < 0} {
  lappend failures [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend failures [format "hold WNS %.1f ps" $hold_wns]
}
if {[llength $unannotated] > 0} {
  lappend failures "[llength $unannotated] loaded drivers without parasitics, such as [lindex $unannotated 0]"
}
foreach failure $failures {
  say "$check: $mode $corner: $failure"
}
say "FLAT TIMING $mode $corner [expr {[llength $failures] ? {FAIL} : {PASS}}]"
exit [expr {[llength $failures] ? 1 : 0}]
