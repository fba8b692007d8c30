# ============================================================================
# mrl_pre_tree.sdc  Planned clock tree of the top before it is built
# ============================================================================

# Flow only, read after the functional constraints from the floorplan to
# the last placement stage, with the groups of clock_groups.tcl loaded.
# Sign-off never reads it. The clock tree stage removes every latency again
# before the tree is built.

# ---- Groups ----------------------------------------------------------------

# Registers are sorted onto their taps by location, so the groups are found
# again at each read
unset -nocomplain ::top_clock_group_cache

# ---- Latencies -------------------------------------------------------------

# Clocks (the port budgets count from them), registers by trunk tap, clock
# gates by group, registers behind the gates, and the slices. A slice's
# value includes its view's own insertion, since the timer adds none for a
# clock without slew off an ideal latency at the pin.
source [file join [file dirname $::env(TOP_PRE_TREE_SDC)] mrl_latency.sdc]
