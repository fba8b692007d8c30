# ============================================================================
# route_rule.tcl  Double spacing on the top's M7 signal wires
# ============================================================================

# Under the dense M8 straps an M7 wire with a signal on the next track has
# about 1.5 times the capacitance of one without, and the crossbar buses
# over the slices fill adjacent M7 tracks. One value per layer cannot
# follow both. Every net that a first global route takes onto M7 therefore
# gets a free track beside it there, and the stage's own global route and
# its repair then see the rule. That route drops it from a net where the
# tracks run short. Clock nets keep the tree's own rules.
set rule_layer M7

create_ndr -name m7_spacing -spacing [list $rule_layer *2] -width *1

global_route {*}$::env(GLOBAL_ROUTE_ARGS)

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer $rule_layer]
set given 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[$guide getLayer] eq $layer} {
      assign_ndr -ndr m7_spacing -net [$net getName]
      incr given
      break
    }
  }
}
puts "route rule: m7_spacing on $rule_layer for $given nets"
