# ============================================================================
# place_report.tcl  Checks, reports and exports of the placed slice
# ============================================================================

set out_dir $::env(SLICE_PLACE_OUT)
file delete -force $out_dir
file mkdir $out_dir
set failures {}

foreach library $::env(SLICE_LIBS) {
  read_liberty $library
}
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object that the constraints name must exist
utl::redirectStringBegin
read_sdc $::env(SLICE_SDC)
set sdc_log [utl::redirectStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|matches nothing|empty} $line]} {
    lappend failures "constraint: [string trim $line]"
  }
}

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Every endpoint must be timed
sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    lappend failures "timing setup: $text"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net -error_file $out_dir/grid_$net.rpt} message]} {
    lappend failures "supply net $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold_paths.rpt

set cells 0
set slvt 0
set flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr flops
  }
}
set taps 0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
if {$slvt_share > $::env(SLICE_SLVT_MAX_PCT)} {
  lappend failures [format "SLVT cells are %.1f%% of %d, limit %s%%" $slvt_share $cells \
    $::env(SLICE_SLVT_MAX_PCT)]
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set summary [open $out_dir/summary.rpt w]
puts $summary [format "placed_cells        %d" $cells]
puts $summary [format "scan_flops          %d" $flops]
puts $summary [format "slvt_pct            %.1f" $slvt_share]
puts $summary [format "cell_area_um2       %.1f" $cell_area]
puts $summary [format "tap_cells           %d" $taps]
puts $summary [format "macro_area_um2      %.1f" $macro_area]
puts $summary [format "core_area_um2       %.1f" $core_area]
puts $summary [format "utilization_pct     %.1f" $utilization]
puts $summary [format "setup_wns_ps        %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps        %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps         %.1f" [worst_slack -min]]
puts $summary [format "failures            %d" [llength $failures]]
close $summary

# ----------------------------------------------------------------------------
# Exports
# ----------------------------------------------------------------------------

set channel [open $out_dir/failures.rpt w]
puts $channel [join $failures "\n"]
close $channel
if {[llength $failures] > 0} {
  write_def $out_dir/mrl_slice_failed.def
  puts stderr "placed slice fails [llength $failures] checks:"
  foreach failure [lrange $failures 0 19] {
    puts stderr "  $failure"
  }
  exit 1
}

write_verilog -remove_cells {TAPCELL*} $out_dir/mrl_slice.v
write_def $out_dir/mrl_slice.def
puts "placed slice passes its checks"
