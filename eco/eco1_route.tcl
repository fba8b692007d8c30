# ============================================================================
# eco1_route.tcl  Routing of the nets that ECO 1 touched
# ============================================================================

set layout $::env(ECO1_LAYOUT_DIR)
set stage  $::env(ECO1_ROUTE_STAGE)
read_db $layout/$::env(ECO1_ROUTE_FROM).odb

set block [ord::get_db_block]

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

source [file join [file dirname [info script]] eco1_routing.tcl]

set rerouted [route_nets $nets $stage]
set handle [open $layout/$stage.rerouted w]
puts $handle [join [lsort [dict keys $rerouted]] \n]
close $handle

write_db $layout/$stage.odb
write_def $layout/$stage.def
