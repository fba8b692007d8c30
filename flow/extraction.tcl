# ============================================================================
# extraction.tcl  Routed parasitics from the sign-off extractor
# ============================================================================

# The place-and-route tool's own extractor reads up to a third more ground
# capacitance on some nets than the extractor that sign-off runs, with the
# same rules and cut resistances, which put the flow's hold at the top 4 to
# 8 ps above sign-off's. Every extracted file of the flow therefore comes
# from OpenROAD's extractor, run on a DEF of the layout.
set ::rcx_script [file join [file dirname [file normalize [info script]]] rcx.tcl]

proc rcx_write_spef {def spef} {
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set log [file rootname $spef].rcx.log
  if {[catch {
    exec env RCX_LEFS=$lefs RCX_DEF=$def RCX_CUTS=$cuts RCX_RULES=$::env(RCX_RULES) RCX_SPEF=$spef \
      openroad -no_init -exit $::rcx_script > $log 2>@1
  } message]} {
    error "rcx: extraction of $def failed, see $log: $message"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "rcx: no parasitics in $spef, see $log"
  }
}
