# ============================================================================
# eco1_routing.tcl  Rerouting of touched nets on the routed top
# ============================================================================

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc reroute {nets} {
  global_route -start_incremental
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental
  return $destroyed
}

proc route {stage} {
  set layout $::env(ECO1_LAYOUT_DIR)
  detailed_route -output_drc $layout/${stage}_drc.rpt -output_maze $layout/${stage}_maze.log \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set handle [open $layout/${stage}_drc.rpt]
  set report [read $handle]
  close $handle
  return $report
}

# Reroutes a dict of nets and returns every net that lost its wires
proc route_nets {nets stage} {
  set block [ord::get_db_block]
  set destroyed [reroute $nets]
  puts "eco1 route: [dict size $nets] nets touched, $destroyed of them lost their wires"
  set report [route $stage]
  set rerouted $nets

  # The router left violations where the new cells crowd routed wires. The
  # signal nets named in them lose their wires too, and the router runs again,
  # so that it may move those wires as well.
  for {set round 1} {$round <= $::env(ECO1_ROUTE_ROUNDS) && [regexp {violation type} $report]} {incr round} {
    set neighbours [dict create]
    foreach name [lsort -unique [regexp -all -inline {net:\S+} $report]] {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
        dict set neighbours [$net getName] $net
        dict set rerouted [$net getName] $net
      }
    }
    set destroyed [reroute $neighbours]
    puts "eco1 route: round $round, [regexp -all -line {^violation type} $report] violations,\
      $destroyed nets around them lose their wires"
    set report [route $stage]
  }

  set violations [regexp -all -line {^violation type} $report]
  puts "eco1 route: $stage nets_rerouted [dict size $rerouted], $violations router violations"
  return $rerouted
}
