# ============================================================================
# pdn.tcl  Slice power grid, M1 to M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The M6 straps become the slice's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 runs at half the M6 pitch. At 5.4 um the SRAMs, which draw nearly all
# of the slice's power, dropped 0.494% against the 0.5% allowed, since only
# one or two straps of each net cross a timer bank or the head table.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The core straps on M5 run over the macros, which block M1 to M4 only, and
# drop onto their horizontal M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {0.54 0.54 0.54 0.54} -default
add_pdn_connect -grid macros -layers {M4 M5}
