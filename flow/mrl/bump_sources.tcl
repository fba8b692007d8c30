# ============================================================================
# bump_sources.tcl  Bump source points on the top's M9 straps
# ============================================================================

# Each rail has its 16 um pads on a 40 um grid, the VSS grid offset from the
# VDD grid by half a pitch in x and y. The array is centred on the die. A
# pad feeds every M9 strap of its net whose centre line passes under it, at
# points 4 um apart along the strap. On a 50 um grid the routed top dropped
# 2.97% of VDD and 2.59% of VSS, over the top's 2.5%.
set pad_size   16.0
set pad_pitch  40.0
set point_step  4.0

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]

# ----------------------------------------------------------------------------
# M9 straps by net
# ----------------------------------------------------------------------------

set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "bumps: no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list \
        [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}] \
        [expr {double([$wire yMin]) / $units}] [expr {double([$wire yMax]) / $units}]]
    }
  }
  if {[llength [dict get $straps $net_name]] == 0} {
    error "bumps: $net_name has no M9 strap"
  }
}

# ----------------------------------------------------------------------------
# Pads and points
# ----------------------------------------------------------------------------

# Pad centres on a 25 um lattice, VDD where both indices are even and VSS
# where both are odd
set half [expr {$pad_pitch / 2.0}]
set columns [expr {int(floor(($width - $pad_size) / $half))}]
set rows    [expr {int(floor(($height - $pad_size) / $half))}]
set x_start [expr {($width - $columns * $half) / 2.0}]
set y_start [expr {($height - $rows * $half) / 2.0}]

set points [dict create VDD {} VSS {}]
set pads   [dict create VDD 0 VSS 0]
for {set column 0} {$column <= $columns} {incr column} {
  for {set row 0} {$row <= $rows} {incr row} {
    if {($column % 2) != ($row % 2)} {
      continue
    }
    set net_name [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
    set pad_x [expr {$x_start + $column * $half}]
    set pad_y [expr {$y_start + $row * $half}]
    set fed 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap strap_x strap_low strap_high
      if {abs($strap_x - $pad_x) > $pad_size / 2.0} {
        continue
      }
      for {set y [expr {$pad_y - $pad_size / 2.0 + $point_step / 2.0}]} {$y < $pad_y + $pad_size / 2.0} \
          {set y [expr {$y + $point_step}]} {
        if {$y >= $strap_low && $y <= $strap_high} {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} $strap_x $y]
          set fed 1
        }
      }
    }
    if {!$fed} {
      error [format "bumps: %s pad at (%.1f, %.1f) is over no %s strap" $net_name $pad_x $pad_y $net_name]
    }
    dict incr pads $net_name
  }
}

# ----------------------------------------------------------------------------
# Sign-off fragment
# ----------------------------------------------------------------------------

set out [open $::env(TOP_BUMPS) w]
puts $out "# Written by flow/mrl/bump_sources.tcl from the top's power grid; not edited by hand."
puts $out [format "# %d VDD and %d VSS pads of %.0f um, each rail on a %.0f um grid, die %.3f x %.3f um." \
  [dict get $pads VDD] [dict get $pads VSS] $pad_size $pad_pitch $width $height]
puts $out ""
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \["
  puts $out "  [join [dict get $points $net_name] ",\n  "],"
  puts $out "\]"
}
close $out

puts [format "bumps: %d VDD pads (%d points), %d VSS pads (%d points)" \
  [dict get $pads VDD] [llength [dict get $points VDD]] [dict get $pads VSS] [llength [dict get $points VSS]]]
