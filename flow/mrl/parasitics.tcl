# ============================================================================
# parasitics.tcl  Wire estimates for placement
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Per-layer values fitted to this level's extraction
source [file join [file dirname [info script]] layer_rc.tcl]

# The platform estimates clock wires at about 51 ohm/um, while the tree is
# routed on M5 at about 19 ohm/um.
set_wire_rc -clock -layer M5

# The platform gives the power-only layers no resistance, which stops the
# final report's grid analysis. Resistance as in the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
