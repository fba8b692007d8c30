# ============================================================================
# mrl_slice_pre_tree.sdc  Planned clock tree for the stages before it
# ============================================================================

# Flow only, read after the functional constraints from the floorplan to
# the last placement stage. Sign-off never reads it. The latencies of every
# group of clock sinks are measured on the routed slice and written by make
# clock-plan-slice. The clock tree stage removes every latency again before
# the tree is built.
source [file join [file dirname [info script]] mrl_slice_latency.sdc]
