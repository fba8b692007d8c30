# ============================================================================
# write_outline.tcl  Die and core areas of the top from the slice abstract
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SLICE_LEF)
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline_from_db]
set width   [dict get $outline die_width]
set height  [dict get $outline die_height]
set margin  $::top_core_margin

set out [open $::env(OUTLINE_MK) w]
puts $out "# Written by flow/mrl/write_outline.tcl from $::env(SLICE_LEF); not edited by hand."
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]
foreach key {slice_width slice_height x0 y0 pitch_x pitch_y channel_x channel_y} {
  puts $out [format "# %-13s %.3f" $key [dict get $outline $key]]
}
close $out

puts [format "outline: die %.3f x %.3f um, channels %.3f um (columns) and %.3f um (rows)" \
  $width $height [dict get $outline channel_x] [dict get $outline channel_y]]
