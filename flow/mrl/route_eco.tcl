# ============================================================================
# route_eco.tcl  Timing repair on the routed top, extracted
# ============================================================================

# The global route estimates read the core clock tree up to 85 ps slower
# than extraction, so repair there missed hold on paths from clk to reg_clk
# and left the port paths a few ps short. One round of repair on extracted
# parasitics follows detailed routing. Only the nets of new, moved or
# resized cells lose their wires and are routed again.

proc top_route_slack {label} {
  foreach corner {slow fast} {
    puts [format "route eco: %-6s %s setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

source [file join [file dirname [info script]] .. extraction.tcl]

# Timing sees extracted wires only once they are read back, corner by corner
proc top_route_extract {} {
  write_def $::env(OBJECTS_DIR)/5_2_route_eco.def
  rcx_write_spef $::env(OBJECTS_DIR)/5_2_route_eco.def $::env(RESULTS_DIR)/5_2_route_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
  }
}

top_route_extract
set_propagated_clock [all_clocks]
top_route_slack before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Sign-off read pins at the end of long wires from placement buffers up to
# 4% over the slew limit that this extraction put more than 10% under it,
# so slew and load are repaired with a fifth of the limit to spare.
repair_design -slew_margin 20 -cap_margin 20
# Options of the router's own hold repair
set hold_options {}
if {[info exists ::env(PNR_HOLD_TCL)] && $::env(PNR_HOLD_TCL) ne ""} {
  source $::env(PNR_HOLD_TCL)
  set hold_options $::env(TOP_HOLD_REPAIR_ARGS)
}
# Drivers of wires over 50 um keep their size. Hold repair otherwise slows
# a path by putting the smallest hold buffer in place of such a driver,
# which left four pins 30% over the slew limit on the routed top, unseen by
# the slew repair on the extracted wires.
set units [$block getDbUnitsPerMicron]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver NULL
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {$driver eq "NULL" || [$driver isDoNotTouch] || ![llength $xs]} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  if {$span > 50.0} {
    $driver setDoNotTouch 1
    lappend held $driver
  }
}
puts "route eco: [llength $held] drivers of wires over 50 um kept at their size"
repair_timing -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -hold_margin $::env(TOP_ECO_HOLD_MARGIN) \
  {*}$hold_options
foreach driver $held {
  $driver setDoNotTouch 0
}
detailed_placement

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed [$net getName] $net
      }
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route eco: [dict size $changed] nets routed again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1

top_route_extract
top_route_slack after
