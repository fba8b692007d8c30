# ============================================================================
# views.tcl  Abstract, timing view or constraints of the routed top
# ============================================================================

# One corner is loaded a session, with the slice view of that corner. With
# several, every view would take the slow corner's clock-to-output.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The parasitics are read first, so that the port budgets of the
# constraints count from the mean clock arrival on the extracted tree.
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Constraints of one mode, as sign-off reads them
if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc -no_timestamp -digits 4 $::env(VIEW_SDC_OUT)
  exit
}

# Timing view, and the abstract with the slow corner
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mrl_$::env(VIEW_CORNER) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
