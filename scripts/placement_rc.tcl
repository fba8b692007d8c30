# ============================================================================
# placement_rc.tcl  Placement wire value from the global route
# ============================================================================

source [file join [file dirname [info script]] timing_load.tcl]

set check "placement rc"
set min_length 20.0

proc give_up {text} {
  say "placement rc: cannot run: $text"
  say "PLACEMENT RC FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Layer values of the level
# ----------------------------------------------------------------------------

# The settings file is read in an interpreter of its own, which only records
# set_layer_rc, so the values stay in the kit's units (kohm/um, fF/um).
proc layer_values {path} {
  set reader [interp create]
  $reader eval {
    set layers {}
    proc set_layer_rc {args} {
      global layers
      set name ""
      set values {}
      foreach {option value} $args {
        switch -- $option {
          -layer { set name $value }
          -via { return }
          -resistance { dict set values resistance $value }
          -capacitance { dict set values capacitance $value }
          default { error "set_layer_rc: unknown option $option" }
        }
      }
      dict for {key value} $values {
        if {![string is double -strict $value]} {
          error "set_layer_rc $name: $key '$value' is not a number"
        }
        dict set layers $name $key $value
      }
    }
    proc set_wire_rc {args} {}
  }
  if {[catch {$reader eval [list source $path]} message]} {
    interp delete $reader
    give_up "$path: $message"
  }
  set layers [$reader eval {set layers}]
  interp delete $reader
  return $layers
}

require_file $check [env_or_empty PLACEMENT_RC_BASE] "wire settings of the level"
set rc [layer_values $::env(PLACEMENT_RC_BASE)]
set layers [env_or_empty PLACEMENT_RC_LAYERS]
if {$layers eq ""} {
  give_up "no routing layers named (PLACEMENT_RC_LAYERS)"
}
foreach layer $layers {
  foreach quantity {resistance capacitance} {
    if {![dict exists $rc $layer $quantity]} {
      give_up "$layer has no $quantity in $::env(PLACEMENT_RC_BASE)"
    }
  }
}

# ----------------------------------------------------------------------------
# Database and timer
# ----------------------------------------------------------------------------

foreach library [env_or_empty PLACEMENT_RC_LIBS] {
  require_file $check $library "Liberty file"
  read_liberty $library
}
if {[env_or_empty PLACEMENT_RC_LIBS] eq ""} {
  give_up "no Liberty files, which give the settings their units"
}
set ff_scale [expr {[sta::capacitance_ui_sta 1.0] * 1e15}]

require_file $check [env_or_empty PLACEMENT_RC_DB] "database with a global route"
read_db $::env(PLACEMENT_RC_DB)
if {![grt::have_routes]} {
  give_up "$::env(PLACEMENT_RC_DB) holds no global route"
}
source $::env(PLACEMENT_RC_BASE)
set corner [sta::cmd_corner]

set nets {}
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
    lappend nets $net
  }
}
if {[llength $nets] == 0} {
  give_up "$::env(PLACEMENT_RC_DB) has no signal nets"
}

# ----------------------------------------------------------------------------
# Lengths of each estimate
# ----------------------------------------------------------------------------

# Both estimates are linear in the wire capacitance, so with 1 fF/um on one
# layer, or on the placement wire, a net's wire capacitance is its length
# there.
proc probe_lengths {mode} {
  global nets corner
  estimate_parasitics $mode
  set lengths {}
  foreach net $nets {
    dict set lengths [get_full_name $net] [expr {[$net wire_capacitance $corner max] * 1e15}]
  }
  return $lengths
}

set_wire_rc -signal -resistance 0.0 -capacitance [expr {1.0 / $ff_scale}]
set placed [probe_lengths -placement]

set routed {}
foreach probe $layers {
  foreach layer $layers {
    set_layer_rc -layer $layer -capacitance [expr {$layer eq $probe ? 1.0 / $ff_scale : 0.0}]
  }
  dict for {net length} [probe_lengths -global_routing] {
    dict set routed $net $probe $length
  }
}
source $::env(PLACEMENT_RC_BASE)

# ----------------------------------------------------------------------------
# Sums over the long nets
# ----------------------------------------------------------------------------

# Nets that placement does not estimate are left out, since they would add
# route length only.
set count 0
set skipped 0
set placed_total 0.0
set routed_total 0.0
set resistance_total 0.0
set capacitance_total 0.0
set by_layer [dict create]
dict for {net lengths} $routed {
  set length [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  if {$length <= $min_length} {
    continue
  }
  if {[dict get $placed $net] <= 0.0} {
    incr skipped
    continue
  }
  incr count
  set placed_total [expr {$placed_total + [dict get $placed $net]}]
  set routed_total [expr {$routed_total + $length}]
  dict for {layer part} $lengths {
    set sum [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0}]
    dict set by_layer $layer [expr {$sum + $part}]
    set resistance_total [expr {$resistance_total + $part * [dict get $rc $layer resistance]}]
    set capacitance_total [expr {$capacitance_total + $part * [dict get $rc $layer capacitance]}]
  }
}
if {$count == 0} {
  give_up "no net over $min_length um in the global route"
}

# The value is taken per placement micron, so that placement reads the
# global route's total R and C on these nets, detours included.
set detour [expr {$routed_total / $placed_total}]
set resistance [expr {$resistance_total / $placed_total}]
set capacitance [expr {$capacitance_total / $placed_total}]

say "placement rc: $::env(PLACEMENT_RC_DB)"
say [format "placement rc: %d nets over %.0f um, %d left out with no placement estimate" \
  $count $min_length $skipped]
say [format "placement rc: %.0f um placed, %.0f um in the global route (%.3f)" \
  $placed_total $routed_total $detour]
say ""
say [format "%-6s %10s %7s %12s %12s" layer "length um" share "R kohm/um" "C fF/um"]
foreach layer $layers {
  set part [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0}]
  say [format "%-6s %10.0f %6.1f%% %12.4E %12.4E" $layer $part [expr {100.0 * $part / $routed_total}] \
    [dict get $rc $layer resistance] [dict get $rc $layer capacitance]]
}
say [format "%-6s %10.0f %7s %12.4E %12.4E" route $routed_total "" \
  [expr {$resistance_total / $routed_total}] [expr {$capacitance_total / $routed_total}]]
say [format "%-6s %10.0f %7s %12.4E %12.4E" placed $placed_total "" $resistance $capacitance]
say ""

# ----------------------------------------------------------------------------
# Settings file
# ----------------------------------------------------------------------------

set target [env_or_empty PLACEMENT_RC_OUT]
if {$target eq ""} {
  say "PLACEMENT RC DONE"
  exit 0
}
set rule "# [string repeat = 76]"
set out [open $target w]
puts $out $rule
puts $out "# [file tail $target]  Signal wire value for placement"
puts $out $rule
puts $out ""
puts $out "# Generated by scripts/placement_rc.tcl (make placement-rc), in kohm/um and"
puts $out "# fF/um per placement micron. Global route R and C of the signal nets"
puts $out [format "# over %.0f um, on the layer values in force, over their placement length." $min_length]
puts $out "# Taken from [file tail $::env(PLACEMENT_RC_DB)] of the level's build, $count nets,"
puts $out [format "#   %.0f um placed and %.0f um routed (%.3f)" $placed_total $routed_total $detour]
puts $out ""
puts $out [format "set_wire_rc -signal -resistance %.4E -capacitance %.4E" $resistance $capacitance]
close $out
say "placement rc: wrote $target"
say "PLACEMENT RC DONE"
