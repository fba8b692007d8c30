# ============================================================================
# eco1_route.tcl  Routing of the nets that ECO 1 touched
# ============================================================================

set layout $::env(ECO1_LAYOUT_DIR)
set stage  $::env(ECO1_ROUTE_STAGE)
read_db $layout/$::env(ECO1_ROUTE_FROM).odb

set block [ord::get_db_block]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Nets of the new cells and every net whose pins changed
set nets [dict create]
foreach file $::env(ECO1_TOUCHED) {
  set handle [open $layout/$file]
  foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  close $handle
}
foreach file $::env(ECO1_ADDED) {
  set handle [open $layout/$file]
  foreach name [split [string trim [read $handle]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $handle
}

# The router stopped with DRT-1231 on nets that were not touched, so the
# nets named there lose their wires as well
if {[info exists ::env(ECO1_EXTRA_NETS)]} {
  foreach name $::env(ECO1_EXTRA_NETS) {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
}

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
puts "eco1 route: [dict size $nets] nets touched, $destroyed of them lost their wires"

detailed_route -output_drc $layout/${stage}_drc.rpt -output_maze $layout/${stage}_maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

set handle [open $layout/${stage}_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco1 route: nets_rerouted [dict size $nets], $violations router violations"

write_db $layout/$stage.odb
write_def $layout/$stage.def
