# ============================================================================
# pdn.tcl  Top power grid, M1 to M9, joined to the slices
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and the M5 and M6 straps feed the strip logic, as in the slice. M7
# straps cross the whole die and carry the slices, and M8 and M9 are a
# power-only mesh under the bumps. On M5, M6, M8 and M9 the straps of one net
# alternate with the other's.
#
# Each net has only four bumps, so M8 and M9 carry the current across the
# die with as much metal as the rules allow. The M8 straps stay below the
# 0.5 um width from which the spacing rule rises to 0.5 um, so they keep the
# minimum spacing of 0.04 um and cover 92% of the layer. The M9 straps take
# the kit's widest, 2 um, at the 1 um spacing of wide wires. Narrow M9
# straps like those on M8 dropped more in sign-off's analysis.
#
# M7 runs in VDD and VSS pairs at a fourteenth of the slice pitch, so every
# slice sees the same grid and one pair runs over the middle of each slice.
# Drop analysis feeds a slice's whole current into the middle of its M6
# pins, and with alternating straps 0.2 to 5.8 um away the slices' drop
# ranged from 0.7% to 2.7% by column.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set west_slice   [[$block findInst u_slice0] getBBox]
set next_slice   [[$block findInst u_slice1] getBBox]
set slice_pitch  [expr {([$next_slice xMin] - [$west_slice xMin]) / double($dbu)}]
set slice_middle [expr {([$west_slice xMin] + [$west_slice xMax]) / 2.0 / $dbu}]
set core_west    [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_pitch     [format %.3f [expr {$slice_pitch / 14.0}]]
set m7_first     [expr {$slice_middle - (0.544 + 0.400) / 2.0 - $core_west}]
set m7_offset    [format %.3f [expr {fmod($m7_first, $m7_pitch)}]]
puts "pdn: M7 pairs every $m7_pitch um from $m7_offset um"

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.400 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 0.480 -spacing 0.040 -pitch 1.04 -offset 0.500
add_pdn_stripe -grid top -layer M9 -width 2.000 -spacing 1.000 -pitch 6.0  -offset 1.000

# The default via arrays above M6 break the deck's cut spacing: V6 and V7
# cuts need 45 nm and V8 cuts 57 nm between them.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Each slice brings its M6 straps out as pins. The top's M7 straps pass over
# it, and this grid only drops vias from them onto those pins.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells mrl_slice -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
