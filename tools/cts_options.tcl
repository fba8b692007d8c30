# ============================================================================
# cts_options.tcl  laypnr options of the slice clock tree
# ============================================================================

# laypnr's clock_tree_synthesis spends skew on data paths unless -max_skew
# bounds it. The limits come from the flow settings in ps.
set ::env(CTS_ARGS) [list \
  -sink_clustering_enable \
  -repair_clock_nets \
  -buf_list        $::env(CTS_BUF_LIST) \
  -max_skew        $::env(SLICE_CLOCK_MAX_SKEW) \
  -max_slew        $::env(SLICE_CLOCK_MAX_SLEW) \
  -useful_skew     0]
puts "cts: clock_tree_synthesis $::env(CTS_ARGS)"
