# ============================================================================
# clock_latency.tcl  Planned latencies of the top from its routed tree
# ============================================================================

source [file join [file dirname [info script]] clock_groups.tcl]

proc latency_fail {text} {
  puts "clock plan: $text"
  puts "CLOCK PLAN FAIL"
  exit 1
}

foreach name {LATENCY_DB LATENCY_SPEF LATENCY_SDC LATENCY_FILE LATENCY_LIBS LATENCY_SLICE_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    latency_fail "cannot run: $name is not set"
  }
}
foreach path [concat $::env(LATENCY_DB) $::env(LATENCY_SPEF) $::env(LATENCY_SDC) $::env(LATENCY_LIBS)] {
  if {![file isfile $path]} {
    latency_fail "cannot run: no file $path"
  }
}
set mode [expr {[info exists ::env(LATENCY_CHECK_PS)] ? "check" : "write"}]

# ----------------------------------------------------------------------------
# Routed top at the slow corner
# ----------------------------------------------------------------------------

foreach library $::env(LATENCY_LIBS) {
  read_liberty $library
}
read_db $::env(LATENCY_DB)
read_spef $::env(LATENCY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]

# The slice view's insertion, early and late, from its clock pin to its
# registers. An ideal latency at the pin must include it.
set channel [open $::env(LATENCY_SLICE_LIB)]
set text [read $channel]
close $channel
set view_insertion {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}]
  if {![regexp $pattern $text -> value]} {
    latency_fail "cannot run: no $type in $::env(LATENCY_SLICE_LIB)"
  }
  lappend view_insertion $value
}

# ----------------------------------------------------------------------------
# Mean early and late arrival of each group
# ----------------------------------------------------------------------------

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set measured [dict create]
dict for {name group} [top_clock_groups] {
  set kind  [dict get $group kind]
  set clock [dict get $group clock]
  set sinks [expr {[dict exists $group sinks] ? [dict get $group sinks] : [dict get $group pins]}]

  # The ports count from the mean of the clock's own registers
  if {$kind eq "clock"} {
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set master [get_property [get_property $pin instance] ref_name]
      if {$master ne "mrl_slice" && ![string match ICG* $master]} {
        lappend sinks $pin
      }
    }
  }
  if {[llength $sinks] == 0} {
    puts "clock plan: group $name has no sinks on the routed top, left out"
    continue
  }
  set early [mean [lmap pin $sinks {get_property $pin arrival_min_rise}]]
  set late  [mean [lmap pin $sinks {get_property $pin arrival_max_rise}]]
  if {$kind eq "slice"} {
    set early [expr {$early + [lindex $view_insertion 0]}]
    set late  [expr {$late + [lindex $view_insertion 1]}]
  }
  dict set measured $name [list clock $clock kind $kind sinks [llength $sinks] \
    early [format %.1f $early] late [format %.1f $late]]
}

# ----------------------------------------------------------------------------
# Planned latencies
# ----------------------------------------------------------------------------

proc group_target {name group} {
  switch -- [dict get $group kind] {
    clock   { return "\[get_clocks [dict get $group clock]\]" }
    default { return "\[top_clock_group_pins $name\]" }
  }
}

if {$mode eq "write"} {
  set out [open $::env(LATENCY_FILE) w]
  puts $out "# [string repeat = 76]"
  puts $out "# [file tail $::env(LATENCY_FILE)]  Planned clock latencies of the top, generated"
  puts $out "# [string repeat = 76]"
  puts $out ""
  puts $out "# Written by flow/mrl/clock_latency.tcl (make clock-plan-top) from the"
  puts $out "# routed top [file tail $::env(LATENCY_DB)] at the slow corner. Each value is the"
  puts $out "# mean early or late clock arrival of the group's sinks in ps, with the"
  puts $out "# constraints' derates. Never edit by hand."
  puts $out ""
  dict for {name group} $measured {
    set target [group_target $name $group]
    puts $out [format "# %s, %d sinks" $name [dict get $group sinks]]
    puts $out [format "set_clock_latency -min %7.1f %s" [dict get $group early] $target]
    puts $out [format "set_clock_latency -max %7.1f %s" [dict get $group late] $target]
  }
  close $out
  puts "clock plan: wrote [dict size $measured] groups to $::env(LATENCY_FILE)"
  exit 0
}

# ----------------------------------------------------------------------------
# Check of a planned file against the routed top
# ----------------------------------------------------------------------------

set tolerance $::env(LATENCY_CHECK_PS)
if {![file isfile $::env(LATENCY_FILE)]} {
  latency_fail "cannot run: no file $::env(LATENCY_FILE)"
}
set planned [dict create]
set channel [open $::env(LATENCY_FILE)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^set_clock_latency -(min|max) +([0-9.]+) \[(get_clocks|top_clock_group_pins) (\S+)\]$} \
          $line -> side value kind name]} {
    close $channel
    latency_fail "line not understood: $line"
  }
  dict set planned $name $side $value
}
close $channel

set failed 0
dict for {name group} $measured {
  foreach {side key} {min early max late} {
    if {![dict exists $planned $name $side]} {
      puts [format "clock plan: %-14s %s missing in the planned file" $name $side]
      set failed 1
      continue
    }
    set gap [expr {[dict get $planned $name $side] - [dict get $group $key]}]
    set verdict [expr {abs($gap) <= $tolerance ? "ok" : "STALE"}]
    if {$verdict ne "ok"} {
      set failed 1
    }
    puts [format "clock plan: %-14s %s planned %7.1f routed %7.1f ps, off by %+6.1f  %s" \
      $name $side [dict get $planned $name $side] [dict get $group $key] $gap $verdict]
  }
}
dict for {name sides} $planned {
  if {![dict exists $measured $name]} {
    puts "clock plan: $name planned but not a group of the routed top"
    set failed 1
  }
}
if {$failed} {
  puts "CLOCK PLAN FAIL (tolerance $tolerance ps)"
  exit 1
}
puts "CLOCK PLAN PASS (tolerance $tolerance ps)"
