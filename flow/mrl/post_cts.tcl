# ============================================================================
# post_cts.tcl  Clock insertion, constraints and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Registers by tap
# ----------------------------------------------------------------------------

# Follows a register's clock pin back through the tree and the clock gates
# to the trunk tap that feeds it, if any.
proc top_tap_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[regexp {^clk_tap([0-3]_[a-z]+)_net$} [$net getName] -> tap]} {
      return $tap
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tap_pins [dict create]
foreach pin [all_registers -clock_pins -clock clk] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set tap [top_tap_of [$inst findITerm CLK]]
  if {$tap ne ""} {
    dict lappend tap_pins $tap $pin
  }
}

proc top_pins_mean {pins} {
  return [top_mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# ----------------------------------------------------------------------------
# Delay runs
# ----------------------------------------------------------------------------

# A run of delay stages goes in front of a tap, a slice or a clock pin. The
# stages of the delay cell go in one at a time, as long as each brings the
# measured arrival nearer its aim, and a stage that overshoots is taken out
# again. A stage of that cell takes 25 to 45 ps at the slow corner, so the
# run alone ends up to half a stage from its aim, and which side it ends on
# changes from one build to the next. The last stage, or one stage more,
# then takes the trim cell that comes nearest the aim: the trim cells span
# about 20 to 55 ps a stage in steps of a few ps.
proc top_remove_stage {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads [$output getITerms]
  foreach iterm $loads {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# The trim cell of the given stage that comes nearest the aim, as
# {distance cell}; the stage keeps its own cell.
proc top_trim_choice {stage measure aim} {
  set own [get_property $stage ref_name]
  set best [list [expr {abs($aim - [uplevel #0 $measure])}] $own]
  foreach cell $::env(TOP_CLOCK_TRIM_CELLS) {
    replace_cell $stage $cell
    set distance [expr {abs($aim - [uplevel #0 $measure])}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $cell]
    }
  }
  replace_cell $stage $own
  return $best
}

# Puts delay stages at the place that the insert_buffer options name, and
# returns their count. measure is a script that returns the arrival in ps.
proc top_delay_run {name location limit measure aim args} {
  set block [ord::get_db_block]
  set cell $::env(TOP_CLOCK_DELAY_CELL)
  set options [concat $args [list -location $location -buffer_name ${name}_delay -net_name ${name}_delay]]
  set stages {}
  while {[llength $stages] < $limit} {
    set gap [expr {$aim - [uplevel #0 $measure]}]
    set stage [insert_buffer -buffer_cell $cell {*}$options]
    estimate_parasitics -placement
    if {abs($aim - [uplevel #0 $measure]) >= abs($gap)} {
      top_remove_stage [$block findInst [get_full_name $stage]]
      estimate_parasitics -placement
      break
    }
    lappend stages $stage
  }

  # Trim: the last stage takes another cell, or one stage more goes in
  set last [list [expr {abs($aim - [uplevel #0 $measure])}] ""]
  if {[llength $stages]} {
    set last [top_trim_choice [lindex $stages end] $measure $aim]
  }
  if {[llength $stages] < $limit} {
    set stage [insert_buffer -buffer_cell $cell {*}$options]
    estimate_parasitics -placement
    set more [top_trim_choice $stage $measure $aim]
    if {[lindex $more 0] < [lindex $last 0]} {
      replace_cell $stage [lindex $more 1]
      lappend stages $stage
      return [llength $stages]
    }
    top_remove_stage [$block findInst [get_full_name $stage]]
    estimate_parasitics -placement
  }
  if {[llength $stages]} {
    replace_cell [lindex $stages end] [lindex $last 1]
  }
  return [llength $stages]
}

# Mean arrival of a slice's registers: its clock pin's arrival and the
# insertion of its view
proc top_slice_registers {pin insertion} {
  return [expr {[get_property $pin arrival_max_rise] + $insertion}]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The tree below each tap is balanced on its own, and the taps differ by
# their load and by the wire from the trunk. Each tap but the latest gets a
# delay run that brings its register mean to the latest tap's.
set latest 0.0
dict for {tap pins} $tap_pins {
  set latest [expr {max($latest, [top_pins_mean $pins])}]
}
dict for {tap pins} $tap_pins {
  set buffer [$block findInst clk_tap$tap]
  set input [sta::db_to_sta_pin [$buffer findITerm A]]
  lassign [$buffer getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set stages [top_delay_run clk_tap${tap} $location 12 [list top_pins_mean $pins] $latest \
    -load_pins $input]
  puts [format "post cts: tap %-8s register mean %.1f ps after %d delay stages, latest tap %.1f ps" \
    $tap [top_pins_mean $pins] $stages $latest]
}

# ----------------------------------------------------------------------------
# Slices against the top's registers
# ----------------------------------------------------------------------------

# A slice's registers take its clock pin's arrival plus the insertion that
# its view states, midway between the view's shortest and longest tree path.
# Each slice tap gets a delay run that brings the slice's registers to the
# mean of the top's registers, so that data between the levels is launched
# and taken at about the same time and hold needs no padding for skew
# between them.
proc top_slice_view_insertion {} {
  foreach library $::env(ADDITIONAL_LIBS) {
    set text [read [set channel [open $library]]]
    close $channel
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}]
      if {![regexp $pattern $text -> value]} {
        error "post cts: no $type in $library"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  error "post cts: no slice view in ADDITIONAL_LIBS"
}

set slice_insertion [top_slice_view_insertion]
set top_pins {}
dict for {tap pins} $tap_pins {
  lappend top_pins {*}$pins
}
set top_mean [top_pins_mean $top_pins]
foreach net_name $::top_slice_taps {
  set net [$block findNet $net_name]
  set slice_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slice_pin [sta::db_to_sta_pin $iterm]
    } else {
      set buffer [$iterm getInst]
    }
  }
  set input [sta::db_to_sta_pin [$buffer findITerm A]]
  lassign [$buffer getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set name [$buffer getName]
  set measure [list top_slice_registers $slice_pin $slice_insertion]
  set stages [top_delay_run $name $location 12 $measure $top_mean -load_pins $input]
  puts [format "post cts: %-18s registers at %.1f ps after %d delay stages, top registers %.1f ps" \
    $name [uplevel #0 $measure] $stages $top_mean]
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# Both clocks have an insertion target from the pin, which the trees alone
# may fall short of. A delay run goes in at each clock pin that brings the
# mean of the clock's top registers to its target. The slices' clock pins
# are balanced against these registers through their views' insertion, so
# their registers follow.
set aims [list clk [expr {$::env(TOP_CLK_INSERTION) + $::env(TOP_CLK_ALLOWANCE)}] \
               reg_clk [expr {$::env(TOP_REG_CLK_INSERTION) + $::env(TOP_REG_CLK_ALLOWANCE)}]]
foreach {clock target} $aims {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master ne "mrl_slice" && ![string match ICG* $master]} {
      lappend pins $pin
    }
  }
  set port [$block findBTerm $clock]
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list 1.5 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set stages [top_delay_run $clock $location 40 [list top_pins_mean $pins] $target \
    -net [[$port getNet] getName]]
  puts [format "post cts: %s register mean %.1f ps after %d delay stages, aim %.1f ps" \
    $clock [top_pins_mean $pins] $stages $target]
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Sign-off wants a buffer at every port that switches, and placement repair
# took out the buffers of two record inputs. An input that reaches more
# than one cell, or one that is no buffer, gets a new buffer, and every
# buffer right at a signal port is kept from now on.
set port_buffers {}
set added 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set first [[lindex $iterms 0] getInst]
  if {[llength $iterms] > 1 || ![string match BUF* [[$first getMaster] getName]]} {
    set first [insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net [$net getName] \
      -buffer_name port_buffer -net_name port_buffer]
    set first [$block findInst [get_full_name $first]]
    incr added
  }
  lappend port_buffers [get_cells [$first getName]]
}

# An output that a slice drives straight gets a buffer at its port, so that
# the slice pin drives the long wire and the buffer only the port. Placed at
# the slice pin, a BUFx2 drove up to 340 um to the east edge (0.483 ns).
set core [$block getCoreArea]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ne "OUTPUT"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [get_cells [[$iterm getInst] getName]]
      set buffered 1
    }
  }
  if {$buffered || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set first [insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net [$net getName] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_buffer]
  lappend port_buffers [get_cells [get_full_name $first]]
  incr added
}
set_dont_touch $port_buffers
puts "post cts: [llength $port_buffers] port buffers kept, $added of them added"

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_setup -verbose

top_stage_report cts_tree $::env(REPORTS_DIR)/top_cts_tree.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

top_repair_timing

# Output port buffers placed above and gates remapped by the setup repair
# come after placement's slew and load repair, and global routing repaired
# them before (27 of its 32 signal nets in release 1.1).
repair_design
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] hold_plan.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

top_stage_report cts $::env(REPORTS_DIR)/top_cts.rpt
