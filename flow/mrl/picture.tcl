# ============================================================================
# picture.tcl  Layout picture of the top from its DEF
# ============================================================================

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# Supply straps hide the cells at this scale, so the picture leaves out the
# supply nets and the layers above M1.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  lappend options -display_option [list $control false]
}
if {[info exists ::env(TOP_AREA)]} {
  lappend options -area $::env(TOP_AREA)
}
# Standard cells are drawn only at about 0.2 um a pixel or finer
set resolution [expr {[info exists ::env(TOP_RESOLUTION)] ? $::env(TOP_RESOLUTION) : 0.2}]
save_image -resolution $resolution {*}$options $::env(TOP_IMAGE)
