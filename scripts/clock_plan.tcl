# ============================================================================
# clock_plan.tcl  Planned clock latencies measured on a routed tree
# ============================================================================

# Inputs, from the environment:
#   PLAN_DB, PLAN_SPEF    routed layout and its slow-corner extraction
#   PLAN_LIBS, PLAN_SDC   slow-corner Liberty files, functional constraints
#   PLAN_GROUPS           group file, a Tcl file of clock_group calls
#   PLAN_OUT, PLAN_TARGET latency SDC to write, and the make target that writes it
#   PLAN_CHECK            latency SDC to compare instead of writing one
#   PLAN_TOLERANCE_PS     largest difference that the comparison accepts (5)
#
# A group file holds one line a group:
#   clock_group NAME -target QUERY ?-sinks SCRIPT?
# QUERY is the SDC query that the latency is set on, written into the SDC as
# it stands. SCRIPT returns the clock pins whose arrivals are averaged, with
# $target holding the objects of QUERY, and defaults to those objects.
# clock_plan_behind PINS returns the register clock pins that PINS clock
# through buffers and inverters only.

source [file join [file dirname [info script]] timing_load.tcl]

set check "clock plan"

proc give_up {text} {
  say "$::check: cannot run: $text"
  say "CLOCK PLAN FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set group_names {}
array set group_target {}
array set group_sinks {}

proc clock_group {name args} {
  if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    error "group name '$name' is not a plain Tcl variable name"
  }
  if {$name in $::group_names} {
    error "group $name is defined twice"
  }
  set options [dict create -target "" -sinks ""]
  foreach {option value} $args {
    if {![dict exists $options $option]} {
      error "group $name: unknown option $option"
    }
    dict set options $option $value
  }
  if {[dict get $options -target] eq ""} {
    error "group $name has no -target"
  }
  lappend ::group_names $name
  set ::group_target($name) [string trim [dict get $options -target]]
  set ::group_sinks($name) [dict get $options -sinks]
}

# Register clock pins behind the given pins. The walk passes buffers and
# inverters and stops at clock gates and macros, which have groups of their
# own. A clock gate is known by the clock on its output.
proc clock_plan_behind {pins} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set found {}
  set seen [dict create]
  set front {}
  foreach object $pins {
    if {[sta::object_type $object] eq "Port"} {
      lappend front [get_nets -quiet [get_full_name $object]]
    } else {
      lappend front [get_nets -quiet -of_objects $object]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set cell [get_cells -of_objects $load]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
        if {[dict exists $clock_pins $name]} {
          set master [[ord::get_db] findMaster [get_property $cell ref_name]]
          set gate 0
          foreach output $outputs {
            if {[llength [get_property $output clocks]]} {
              set gate 1
            }
          }
          if {!$gate && $master ne "NULL" && ![$master isBlock]} {
            lappend found $load
          }
          continue
        }
        set library_cell [get_lib_cells -quiet -of_objects $cell]
        if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
          foreach output $outputs {
            lappend next [get_nets -quiet -of_objects $output]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

foreach variable {PLAN_DB PLAN_SPEF PLAN_SDC PLAN_GROUPS} {
  require_file $check [env_or_empty $variable] $variable
}
set libraries [env_or_empty PLAN_LIBS]
if {[llength $libraries] == 0} {
  give_up "no Liberty files (PLAN_LIBS)"
}
foreach library $libraries {
  require_file $check $library "Liberty file"
  read_liberty $library
}

set mode generate
if {[env_or_empty PLAN_CHECK] ne ""} {
  set mode check
  require_file $check $::env(PLAN_CHECK) "latency file"
} elseif {[env_or_empty PLAN_OUT] eq "" || [env_or_empty PLAN_TARGET] eq ""} {
  give_up "neither PLAN_CHECK nor both PLAN_OUT and PLAN_TARGET are given"
}

if {[catch {source $::env(PLAN_GROUPS)} message]} {
  give_up "group file $::env(PLAN_GROUPS): $message"
}
if {[llength $group_names] == 0} {
  give_up "group file $::env(PLAN_GROUPS) defines no group"
}

read_db $::env(PLAN_DB)
read_spef $::env(PLAN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PLAN_SDC)
set_propagated_clock [all_clocks]
say "$check: $::env(PLAN_DB) with $::env(PLAN_SPEF), constraints $::env(PLAN_SDC)"

# ----------------------------------------------------------------------------
# Mean early and late arrival of each group
# ----------------------------------------------------------------------------

# Arrivals of the rising clock edge carry the constraints' early and late
# derates, as the placement stages apply the latencies in their place.
set failures {}
array set measured {}
foreach name $group_names {
  if {[catch {eval $group_target($name)} objects] || [llength $objects] == 0} {
    lappend failures "group $name: target '$group_target($name)' matches nothing"
    continue
  }
  set script $group_sinks($name)
  if {$script eq ""} {
    set sinks [get_pins -quiet $objects]
  } elseif {[catch {set target $objects; uplevel #0 $script} sinks]} {
    lappend failures "group $name: sinks: $sinks"
    continue
  }
  set early {}
  set late {}
  foreach pin $sinks {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e6} {
      lappend failures "group $name: no clock arrival at [get_full_name $pin]"
      continue
    }
    lappend early $min
    lappend late $max
  }
  if {[llength $late] == 0} {
    lappend failures "group $name: no sink with a clock arrival"
    continue
  }
  set count [llength $late]
  set measured($name) [list [expr {[tcl::mathop::+ {*}$early] / $count}] \
                            [expr {[tcl::mathop::+ {*}$late] / $count}] $count]
  say [format "%s: %-14s %6d sinks  early %7.1f  late %7.1f ps" $check $name $count {*}[lrange $measured($name) 0 1]]
}

# ----------------------------------------------------------------------------
# Latency file
# ----------------------------------------------------------------------------

if {$mode eq "generate"} {
  if {[llength $failures]} {
    foreach failure $failures {
      say "$check: $failure"
    }
    say "CLOCK PLAN FAIL"
    exit 1
  }
  set file [file tail $::env(PLAN_OUT)]
  set rule [string repeat = 76]
  set out [open $::env(PLAN_OUT) w]
  puts $out "# $rule"
  puts $out "# $file  Planned clock latencies, from make $::env(PLAN_TARGET)"
  puts $out "# $rule"
  puts $out ""
  puts $out "# Generated by scripts/clock_plan.tcl, never edited by hand. Each value is"
  puts $out "# the mean early or late clock arrival in ps of one group of sinks, at the"
  puts $out "# slow corner with the constraints' derates, measured on"
  puts $out "# [file tail $::env(PLAN_DB)] with [file tail $::env(PLAN_SPEF)] of [file dirname [file dirname $::env(PLAN_DB)]]."
  foreach name $group_names {
    lassign $measured($name) early late count
    puts $out ""
    puts $out "# $name, $count sinks"
    puts $out "set $name \[$group_target($name)\]"
    puts $out [format "set_clock_latency -min %6.1f \$%s" $early $name]
    puts $out [format "set_clock_latency -max %6.1f \$%s" $late $name]
  }
  close $out
  say "$check: wrote [llength $group_names] groups to $::env(PLAN_OUT)"
  say "CLOCK PLAN PASS"
  exit 0
}

# A value further than the tolerance from the routed tree fails the file.
# 5 ps is a seventh of the stage margin limit and covers the few ps by which
# the flow's extraction and sign-off's read the same tree differently.
set tolerance [env_or_empty PLAN_TOLERANCE_PS]
if {$tolerance eq ""} {
  set tolerance 5.0
}

set planned [dict create]
set channel [open $::env(PLAN_CHECK)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^set ([A-Za-z_][A-Za-z0-9_]*) \[(.+)\]$} $line -> name query]} {
    if {[dict exists $planned $name target]} {
      lappend failures "line $number: group $name is set twice"
    }
    dict set planned $name target [string trim $query]
  } elseif {[regexp {^set_clock_latency -(min|max) +(-?[0-9]+(?:\.[0-9]+)?) \$([A-Za-z_][A-Za-z0-9_]*)$} \
               $line -> side value name]} {
    if {![dict exists $planned $name target]} {
      lappend failures "line $number: latency of $name before its group is set"
    } elseif {[dict exists $planned $name $side]} {
      lappend failures "line $number: second -$side latency of $name"
    }
    dict set planned $name $side $value
  } else {
    lappend failures "line $number: not understood: $line"
  }
}
close $channel
if {[dict size $planned] == 0} {
  lappend failures "$::env(PLAN_CHECK) sets no group"
}

dict for {name facts} $planned {
  if {$name ni $group_names} {
    lappend failures "group $name of the latency file is not in the group file"
  }
}
set worst 0.0
foreach name $group_names {
  if {![dict exists $planned $name]} {
    lappend failures "group $name is missing from the latency file"
    continue
  }
  if {[dict get $planned $name target] ne $group_target($name)} {
    lappend failures "group $name is set on '[dict get $planned $name target]', the group file on '$group_target($name)'"
  }
  if {![info exists measured($name)]} {
    continue
  }
  foreach side {min max} index {0 1} {
    if {![dict exists $planned $name $side]} {
      lappend failures "group $name has no -$side latency"
      continue
    }
    set value [dict get $planned $name $side]
    set routed [lindex $measured($name) $index]
    set difference [expr {$value - $routed}]
    set worst [expr {max($worst, abs($difference))}]
    say [format "%s: %-14s -%s planned %7.1f  routed %7.1f  difference %+6.1f ps" \
           $check $name $side $value $routed $difference]
    if {abs($difference) > $tolerance} {
      lappend failures [format "group %s -%s is %.1f ps, the routed tree %.1f ps, over the %.1f ps allowed" \
                          $name $side $value $routed $tolerance]
    }
  }
}

foreach failure $failures {
  say "$check: $failure"
}
say [format "%s: %d groups of %s against the routed tree, largest difference %.1f ps, tolerance %.1f ps" \
       $check [llength $group_names] [file tail $::env(PLAN_CHECK)] $worst $tolerance]
if {[llength $failures]} {
  say "CLOCK PLAN FAIL"
  exit 1
}
say "CLOCK PLAN PASS"
