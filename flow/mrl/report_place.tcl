# ============================================================================
# report_place.tcl  Timing, congestion and cell counts of the placed top
# ============================================================================

set reports $::env(TOP_REPORTS)

foreach library $::env(TOP_LIBS) {
  read_liberty $library
}
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source $::env(KIT_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# Counted as sign-off does: no fill, decap or tap cells, and the slices apart
set block [ord::get_db_block]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cells 0
set buffers 0
set taps 0
set slices 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    incr slices
  } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    incr taps
  } else {
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[string match BUF* $name]} {
      incr buffers
    }
  }
}

set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $units / $units}]
set slice_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set slice_area [expr {$slice_area + double([$box getDX]) * [$box getDY] / $units / $units}]
  }
}
set strip_share [expr {100.0 * $area / ($die_area - $slice_area)}]

set out [open $reports/cells.rpt w]
puts $out [format "%-24s %10d" "standard cells" $cells]
puts $out [format "%-24s %10d" "of which buffers" $buffers]
puts $out [format "%-24s %10d" "taps and endcaps" $taps]
puts $out [format "%-24s %10d" "slices" $slices]
puts $out [format "%-24s %10.1f" "cell area (um2)" $area]
puts $out [format "%-24s %10.1f" "die area (um2)" $die_area]
puts $out [format "%-24s %10.1f" "strip area (um2)" [expr {$die_area - $slice_area}]]
puts $out [format "%-24s %10.1f" "strip utilization (%)" $strip_share]
close $out

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv.rpt

set wns      [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns      [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Worst slack by endpoint kind, to tell port budgets from slice crossings
set out [open $reports/endpoints.rpt w]
set kinds [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [get_property $path slack]
  if {$slack >= 0} {
    continue
  }
  set pin  [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[string match u_slice* $name]} {
    set kind "slice input"
  } elseif {[llength [get_ports -quiet $name]]} {
    set kind "port"
  } else {
    set kind "top register"
  }
  set start [get_full_name [get_property $path startpoint]]
  if {[string match u_slice* $start]} {
    append kind " from slice"
  }
  dict incr kinds $kind
  puts $out [format "%9.1f  %-22s %s <- %s" $slack $kind $name $start]
}
close $out

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt

# ----------------------------------------------------------------------------
# Layout for pictures and checks
# ----------------------------------------------------------------------------

write_def $reports/mrl.def

puts [format "report: cells %d (buffers %d), cell area %.0f um2, strip utilization %.1f%%" \
  $cells $buffers $area $strip_share]
puts [format "report: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold_wns]
dict for {kind count} $kinds {
  puts [format "report: %4d failing endpoints, %s" $count $kind]
}
