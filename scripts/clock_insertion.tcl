# ============================================================================
# clock_insertion.tcl  Clock insertion and skew at every register
# ============================================================================

source [file join [file dirname [info script]] timing_load.tcl]

set check "clock insertion"
set targets {clk 595.0 reg_clk 714.0}
set window 50.0
set skew_limit 100.0

# A tighter limit can be given to see the check fail
if {[env_or_empty CHECK_SKEW_LIMIT_PS] ne ""} {
  set skew_limit $::env(CHECK_SKEW_LIMIT_PS)
}

# Before routing the slice is read from the database after its clock tree
set database [env_or_empty CHECK_SLICE_DB]
if {[env_or_empty CHECK_LEVEL] eq "mrl_slice" && $database ne "" && ![file isfile $database]} {
  say "$check: no clock tree: $database not found"
  say "CLOCK INSERTION FAIL"
  exit 1
}

set level [load_level $check]
require_file $check [env_or_empty CHECK_SDC] "constraints"
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Insertion is judged as the nominal slow-corner delay, so the OCV derates of
# the constraints are taken off again.
unset_timing_derate

# ----------------------------------------------------------------------------
# Tree present
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set failures {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend failures "clock [get_name $clock] has no port net $port"
      continue
    }
    set direct [llength [[$bterm getNet] getITerms]]
    if {$direct > 16} {
      say "$check: no clock tree: $direct cell pins hang on port $port"
      say "CLOCK INSERTION FAIL"
      exit 1
    }
  }
}

# ----------------------------------------------------------------------------
# Arrival at every register and macro clock pin
# ----------------------------------------------------------------------------

set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set kind [expr {[string match fakeram* $master] ? "macro" : "register"}]
  foreach clock [get_property $pin clocks] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
      lappend failures "[get_full_name $pin]: no arrival of [get_name $clock]"
      continue
    }
    dict lappend arrivals [get_name $clock] [list $late [get_full_name $pin] $kind]
  }
}
if {[dict size $arrivals] == 0} {
  say "$check: cannot run: no register clock pin has an arrival"
  say "CLOCK INSERTION FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

say [format "%-8s %9s %7s %9s %9s %9s %9s %9s" clock registers macros "min ps" "mean ps" "max ps" "skew ps" "target"]
dict for {clock entries} $arrivals {
  set sorted [lsort -real -index 0 $entries]
  set low  [lindex $sorted 0]
  set high [lindex $sorted end]
  set sum 0.0
  set macros 0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 0]}]
    if {[lindex $entry 2] eq "macro"} {
      incr macros
    }
  }
  set count [llength $entries]
  set mean [expr {$sum / $count}]
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  set target [expr {[dict exists $targets $clock] ? [dict get $targets $clock] : 0.0}]
  say [format "%-8s %9d %7d %9.1f %9.1f %9.1f %9.1f %9s" $clock [expr {$count - $macros}] $macros \
    [lindex $low 0] $mean [lindex $high 0] $skew [format "%.0f+-%.0f" $target $window]]
  say "         earliest [lindex $low 1]"
  say "         latest   [lindex $high 1]"

  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.1f ps, limit %.0f ps" $clock $skew $skew_limit]
  }
  if {![dict exists $targets $clock]} {
    lappend failures "$clock: no insertion target"
  } elseif {$level eq "mrl"} {
    if {[lindex $low 0] < $target - $window || [lindex $high 0] > $target + $window} {
      lappend failures [format "%s: insertion %.1f to %.1f ps, target %.0f +- %.0f ps" \
        $clock [lindex $low 0] [lindex $high 0] $target $window]
    }
  } else {
    say "$check: $clock insertion is judged on the top only, since the trunk to the slice adds to it"
  }
}

foreach failure $failures {
  say "$check: $failure"
}
say "CLOCK INSERTION [expr {[llength $failures] ? {FAIL} : {PASS}}]"
exit [expr {[llength $failures] ? 1 : 0}]
