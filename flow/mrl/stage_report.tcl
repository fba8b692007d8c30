# ============================================================================
# stage_report.tcl  Figures of the top after each late stage
# ============================================================================

# Late arrival of the clock at each register clock pin, by clock, and at the
# slices' clock pins. Clock gates are left out.
proc top_clock_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
      continue
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set kind [expr {$master eq "mrl_slice" ? "slice_pins" : "registers"}]
    dict lappend arrivals "$clock $kind" $late
  }
  return $arrivals
}

proc top_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc top_stage_report {stage path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $path w]
  puts $report [format "%-34s %s" stage $stage]

  # --------------------------------------------------------------------------
  # Cells and area
  # --------------------------------------------------------------------------

  set cells 0
  set buffers 0
  set slvt 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[regexp {^(BUF|HB)} $name]} {
      incr buffers
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  puts $report [format "%-34s %d" cells $cells]
  puts $report [format "%-34s %d" buffers $buffers]
  puts $report [format "%-34s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $report [format "%-34s %.1f" cell_area_um2 $cell_area]

  # --------------------------------------------------------------------------
  # Slack
  # --------------------------------------------------------------------------

  foreach scene {slow fast} {
    puts $report [format "%-34s %.1f" setup_wns_${scene}_ps [worst_slack -max -corner $scene]]
    puts $report [format "%-34s %.1f" setup_tns_${scene}_ps [total_negative_slack -max -corner $scene]]
    puts $report [format "%-34s %.1f" hold_wns_${scene}_ps [worst_slack -min -corner $scene]]
    puts $report [format "%-34s %.1f" hold_tns_${scene}_ps [total_negative_slack -min -corner $scene]]
  }

  # --------------------------------------------------------------------------
  # Clock
  # --------------------------------------------------------------------------

  # Late arrivals at the slow corner. A slice's own registers come about its
  # view's insertion after its clock pin.
  dict for {key values} [top_clock_arrivals] {
    set name [string map {" " _} $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%-34s %.1f %.1f %.1f" ${name}_min_mean_max_ps $low [top_mean $values] $high]
    if {[lindex $key 1] eq "registers"} {
      puts $report [format "%-34s %.1f" [lindex $key 0]_skew_ps [expr {$high - $low}]]
    }
  }
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $report [format "%-34s %.1f" clock_slew_max_ps $slew]
  close $report
}
