# ============================================================================
# eco1_repair.tcl  Setup and hold repair of the routed ECO 1 top
# ============================================================================

set layout $::env(ECO1_LAYOUT_DIR)
set stage  5_repair
read_db $layout/4_route.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Corners and extracted parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(ECO1_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO1_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(ECO1_SDC)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] .. flow extraction.tcl]

proc extract {name} {
  write_def $::env(ECO1_LAYOUT_DIR)/$name.def
  rcx_write_spef $::env(ECO1_LAYOUT_DIR)/$name.def $::env(ECO1_LAYOUT_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO1_LAYOUT_DIR)/$name.spef
  }
}

proc slack {label} {
  foreach corner {slow fast} {
    puts [format "eco1 repair: %-6s %s setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

extract 4_route_rcx
set_propagated_clock [all_clocks]
slack before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Start cells keep their size and place, so repair buffers their nets and
# resizes only the cells of the patch.
set added [dict create]
set handle [open $layout/1_edit.added]
foreach name [split [string trim [read $handle]] \n] {
  dict set added $name 1
}
close $handle
set start [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
set patch_before [dict create]
dict for {name flag} $added {
  set inst [$block findInst $name]
  dict set patch_before $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
set hold_options {}
if {[info exists ::env(PNR_HOLD_TCL)] && $::env(PNR_HOLD_TCL) ne ""} {
  source $::env(PNR_HOLD_TCL)
  set hold_options $::env(TOP_HOLD_REPAIR_ARGS)
}
repair_timing -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -hold_margin $::env(TOP_ECO_HOLD_MARGIN) {*}$hold_options

foreach inst $held {
  $inst setDoNotTouch 0
}

proc cell_kind {name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name ""
}

# Start cells may then change threshold in place, which keeps their pins and
# wires, so the counter paths behind the clear gating gain without a move.
# A start cell of another size would be placed anew, so none is kept.
if {$::env(ECO1_VT_SWAP)} {
  repair_timing -setup -setup_margin $::env(ECO1_VT_MARGIN) -sequence vt_swap
  foreach inst $held {
    lassign [dict get $start [$inst getName]] master x y
    if {[cell_kind [[$inst getMaster] getName]] ne [cell_kind $master]} {
      puts "eco1 repair: [$inst getName] back to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation $x $y
    }
  }
}

set locked {}
foreach inst $held {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, moved or resized cells
set nets [dict create]
set new_cells 0
set moved 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master x y
    if {[dict get $start $name] eq $now} {
      continue
    }
    if {[list [cell_kind $master] $x $y] eq [list [cell_kind [lindex $now 0]] {*}[lrange $now 1 2]]} {
      incr swapped
      continue
    }
    incr moved
  } elseif {![dict exists $patch_before $name]} {
    incr new_cells
  } elseif {[dict get $patch_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
set handle [open $layout/$stage.added w]
puts $handle [join [lmap inst [$block getInsts] {
  expr {[dict exists $start [$inst getName]] || [dict exists $added [$inst getName]] ? [continue] : [$inst getName]}
}] \n]
close $handle
puts "eco1 repair: $new_cells repair cells added, $swapped start cells of another threshold,\
  cells_moved $moved, [dict size $nets] nets to route"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco1_routing.tcl]
set rerouted [route_nets $nets $stage]
set handle [open $layout/$stage.rerouted w]
puts $handle [join [lsort [dict keys $rerouted]] \n]
close $handle

extract 5_repair_rcx
slack after

write_db $layout/$stage.odb
write_def $layout/$stage.def
