# ============================================================================
# views.tcl  Abstract and timing view of the routed slice
# ============================================================================

# One corner is loaded a session. With several, every view would take the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# The constraints are read with SDC_FOR_VIEWS set, so that no port has a
# driving cell folded into the arcs.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name mrl_slice_$corner $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
