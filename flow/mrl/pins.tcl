# ============================================================================
# pins.tcl  Top pins by edge
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline_from_db]
set width   [dict get $outline die_width]
set height  [dict get $outline die_height]
set middle  [expr {$width / 2.0}]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The trunk runs east along the centre channel, so the clock enters at the
# channel's mid-height on the west edge.
set centre_y [expr {[dict get $outline y0] + [dict get $outline slice_height] \
                    + [dict get $outline channel_y] / 2.0}]
place_pin -pin_name clk -layer M4 -location [list 0 $centre_y] -force_to_die_boundary

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

# West: resets beside the core clock, the register port above them
set reset_low  [expr {$centre_y - 12.0}]
set reset_high [expr {$centre_y + 12.0}]
set csr_low    [expr {$centre_y + 16.0}]
set csr_high   [expr {$height - 12.0}]
set_io_pin_constraint -pin_names {rst_n reg_clk reg_rst_n} -region left:$reset_low-$reset_high
set_io_pin_constraint -pin_names [get_ports csr_*] -region left:$csr_low-$csr_high

# North: parser records over the middle of the north strip
set_io_pin_constraint -pin_names [get_ports rec_*] \
  -region top:[expr {$middle - 40.0}]-[expr {$middle + 40.0}]

# South: request and response channels under the centre merge
set_io_pin_constraint -pin_names [get_ports {req_* rsp_*}] \
  -region bottom:[expr {$middle - 120.0}]-[expr {$middle + 120.0}]

# East: scan
set_io_pin_constraint -pin_names [get_ports scan_*] -region right:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Hold the result
# ----------------------------------------------------------------------------

# The placement step runs the pin placer again, which leaves firm pins where
# they are, so every pin is made firm here.
foreach term [[ord::get_db_block] getBTerms] {
  foreach pin [$term getBPins] {
    $pin setPlacementStatus FIRM
  }
}
