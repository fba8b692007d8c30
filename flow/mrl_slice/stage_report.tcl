# ============================================================================
# stage_report.tcl  Figures of the slice after each late stage
# ============================================================================

proc slice_pin_arrivals {pins scene} {
  set arrivals {}
  foreach pin $pins {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set text [sta::redirect_string_end]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

proc slice_stage_report {stage path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $path w]
  puts $report [format "%-30s %s" stage $stage]

  # --------------------------------------------------------------------------
  # Cells and area
  # --------------------------------------------------------------------------

  set cells 0
  set buffers 0
  set slvt 0
  set cell_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      set fixed_area [expr {$fixed_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(BUF|HB)} $name]} {
      incr buffers
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  puts $report [format "%-30s %d" cells $cells]
  puts $report [format "%-30s %d" buffers $buffers]
  puts $report [format "%-30s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $report [format "%-30s %.1f" cell_area_um2 $cell_area]
  puts $report [format "%-30s %.1f" utilization_pct \
    [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]

  # --------------------------------------------------------------------------
  # Slack
  # --------------------------------------------------------------------------

  foreach scene {slow fast} {
    puts $report [format "%-30s %.1f" setup_wns_${scene}_ps [worst_slack -max -corner $scene]]
    puts $report [format "%-30s %.1f" setup_tns_${scene}_ps [total_negative_slack -max -corner $scene]]
    puts $report [format "%-30s %.1f" hold_wns_${scene}_ps [worst_slack -min -corner $scene]]
    puts $report [format "%-30s %.1f" hold_tns_${scene}_ps [total_negative_slack -min -corner $scene]]
  }

  # --------------------------------------------------------------------------
  # Clock
  # --------------------------------------------------------------------------

  # Insertion is the mean of early and late arrival at each register clock
  # pin, and skew the range of these. Macro clock pins are held against the
  # registers' mean. Clock gates are left out, since they sit ahead of
  # their registers on purpose.
  set register_pins {}
  set macro_pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  foreach scene {slow fast} {
    set times [dict values [slice_pin_arrivals $register_pins $scene]]
    if {[llength $times] == 0} {
      puts $report [format "%-30s %s" clock_insertion_${scene}_ps none]
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-30s %.1f" clock_insertion_${scene}_ps $mean]
    puts $report [format "%-30s %.1f %.1f" clock_insertion_range_${scene}_ps $low $high]
    puts $report [format "%-30s %.1f" clock_skew_${scene}_ps [expr {$high - $low}]]
    set offset 0.0
    set worst_macro none
    dict for {name time} [slice_pin_arrivals $macro_pins $scene] {
      if {abs($time - $mean) >= abs($offset)} {
        set offset [expr {$time - $mean}]
        set worst_macro $name
      }
    }
    puts $report [format "%-30s %.1f %s" macro_clock_offset_${scene}_ps $offset $worst_macro]
  }
  set slew 0.0
  foreach pin [concat $register_pins $macro_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $report [format "%-30s %.1f" clock_slew_max_ps $slew]
  close $report
}
