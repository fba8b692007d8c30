# ============================================================================
# picture.tcl  Layout picture of the top from its DEF
# ============================================================================

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# Supply straps hide the cells at this scale, so the picture leaves out the
# supply nets and the layers above M1.
# The placement picture shows cells alone, the routed one the signal layers
set hidden {Nets/Power Nets/Ground Layers/M8 Layers/M9}
if {![info exists ::env(TOP_SHOW_ROUTING)]} {
  lappend hidden Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
if {[info exists ::env(TOP_AREA)]} {
  lappend options -area $::env(TOP_AREA)
}
# Standard cells are drawn only at about 0.2 um a pixel or finer
set resolution [expr {[info exists ::env(TOP_RESOLUTION)] ? $::env(TOP_RESOLUTION) : 0.2}]
save_image -resolution $resolution {*}$options $::env(TOP_IMAGE)
