# ============================================================================
# rcx.tcl  Extraction of a routed level as sign-off extracts it
# ============================================================================

foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)

# Cut resistances as the flow's session holds them, in ohms a cut
set tech [ord::get_db_tech]
foreach {name ohms} $::env(RCX_CUTS) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "rcx: no cut layer $name"
  }
  $layer setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
