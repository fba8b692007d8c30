# ============================================================================
# global_place.tcl  Scan chains and scan enable tree after placement
# ============================================================================

# Every pin is placed with the floorplan, so the flow skips its first global
# placement, and the chains are stitched after the last one instead.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
source [file join [file dirname [info script]] scan_tree.tcl]

# ----------------------------------------------------------------------------
# Constraints of the stitched chains
# ----------------------------------------------------------------------------

# A scan port takes the clock of the registers behind it, and the floorplan
# wrote its constraints before any chain existed, so every scan port counted
# as clk there. The constraints are read again now, and the placement stages'
# own file is written from them (top.mk puts it in place of 3_place.sdc).
read_sdc $::env(TOP_CONSTRAINTS)
source [file join [file dirname [info script]] pre_tree.tcl]
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_3_place_gp.sdc

set channel [open $::env(RESULTS_DIR)/3_3_place_gp.sdc]
set register_ports {}
foreach line [split [read $channel] \n] {
  if {[regexp {get_clocks \{reg_clk\}\].*get_ports \{(scan_(in|out)\[[0-9]+\])\}} $line -> port]} {
    dict set register_ports $port 1
  }
}
close $channel
puts "global place: constraints read again, [dict size $register_ports] scan ports on reg_clk\
  ([join [dict keys $register_ports]])"
