# ============================================================================
# route_rule.tcl  Double spacing on long signal nets
# ============================================================================

# The rule is given by the pins' bounding box before global routing, since
# the routed length is not known yet. Clock nets keep the tree's own rules.
set spacing_layers $::env(SLICE_RULE_LAYERS)
set min_span       $::env(SLICE_RULE_MIN_SPAN)

create_ndr -name long_net_spacing -spacing [list $spacing_layers *2] -width *1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set given 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < $min_span * $dbu} {
    continue
  }
  assign_ndr -ndr long_net_spacing -net [$net getName]
  incr given
}
puts "route rule: long_net_spacing on $spacing_layers for $given nets spanning $min_span um or more"
