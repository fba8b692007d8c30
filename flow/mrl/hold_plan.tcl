# ============================================================================
# hold_plan.tcl  Hold padding of paths that the clock plan decides
# ============================================================================

# reg_clk registers are clocked about 119 ps after clk registers by the
# insertion targets (714 and 595 ps), and the ports' minimum delay of 0
# counts from the mean clock arrival, so these paths need hold buffers
# whatever the wires. They are padded right after the tree's setup repair
# with the margin of the repair on the extracted top, so that the tree and
# the global route time their buffers. Every other hold path is held out by
# false paths while this repair runs, because on estimates a margin there
# buffered thousands of paths that extraction showed to meet hold.

# Placement pads these paths first with its own margin, and the tree pads
# what its built clocks add with the extracted top's margin
set hold_margin [expr {[info exists ::top_hold_plan_margin] ? $::top_hold_plan_margin : $::env(TOP_ECO_HOLD_MARGIN)}]

# Options of the router's own hold repair
set hold_options {}
if {[info exists ::env(PNR_HOLD_TCL)] && $::env(PNR_HOLD_TCL) ne ""} {
  source $::env(PNR_HOLD_TCL)
  set hold_options $::env(TOP_HOLD_REPAIR_ARGS)
}

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

set clk_launch [concat [all_registers -clock clk] [get_cells -filter ref_name==mrl_slice *]]
set reg_clk_launch [all_registers -clock reg_clk]
set held_always [list \
  [list -from $clk_launch -to [get_clocks clk]] \
  [list -from $reg_clk_launch -to [get_clocks {clk reg_clk}]]]
set held_between [list -from $clk_launch -to [get_clocks reg_clk]]

# The resets keep the false path of the constraints, which taking back a
# false path from every input would remove as well
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {rst_n reg_rst_n}} {
    lappend inputs $port
  }
}
set held_ports [list -from $inputs]

proc hold_plan_sdc {} {
  set file [file join $::env(OBJECTS_DIR) hold_plan.sdc]
  write_sdc -no_timestamp $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

proc hold_plan_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Repair, one class at a time
# ----------------------------------------------------------------------------

# Each class is padded with the other held out, so that the log gives the
# buffers of each. The false paths are taken back exactly as they were set,
# and the constraints must then read as before.
set constraints_before [hold_plan_sdc]
foreach {class held} [list "clk to reg_clk" $held_ports "input ports" $held_between] {
  set exceptions [concat $held_always [list $held]]
  foreach exception $exceptions {
    set_false_path -hold {*}$exception
  }
  set buffers [hold_plan_buffers]
  set worst [worst_slack -min]
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $hold_margin {*}$hold_options
  puts [format "hold plan: %-14s hold %.1f to %.1f ps, %d buffers for a margin of %s ps" $class \
    $worst [worst_slack -min] [expr {[hold_plan_buffers] - $buffers}] $hold_margin]
  foreach exception $exceptions {
    unset_path_exceptions -hold {*}$exception
  }
}
if {[hold_plan_sdc] ne $constraints_before} {
  error "hold plan: the constraints differ from those before the repair"
}
puts "hold plan: [hold_plan_buffers] hold buffers, constraints restored"
