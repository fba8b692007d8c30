# ============================================================================
# global_route.tcl  Figures of the slice after global routing
# ============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

slice_stage_report global_route $::env(REPORTS_DIR)/slice_global_route.rpt

# Cells kept as placed since the tree's repair
set names [file join $::env(OBJECTS_DIR) slice_held_cells.txt]
if {[file exists $names]} {
  set block [ord::get_db_block]
  set channel [open $names]
  set freed 0
  while {[gets $channel name] >= 0} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
      incr freed
    }
  }
  close $channel
  puts "global route: $freed cells freed"
}
