# ============================================================================
# setup_kit.tcl  Restricted run-time copy of the ASAP7 platform
# ============================================================================

# The copy links every file of the installed platform and replaces only its
# config.mk, which includes the stock one and then narrows it. Nothing of the
# kit's own data (Liberty, LEF, GDS, parasitics) is changed.

lassign $argv stock_dir kit_dir
if {$stock_dir eq "" || $kit_dir eq ""} {
  puts stderr "usage: tclsh setup_kit.tcl STOCK_PLATFORM_DIR OUTPUT_DIR"
  exit 2
}
set stock_dir [file normalize $stock_dir]
set kit_dir   [file normalize $kit_dir]

# ----------------------------------------------------------------------------
# Restrictions
# ----------------------------------------------------------------------------

# Signal layers, with M8 and M9 left to supply
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer  M4

# Cells barred beyond the platform's own list
set barred {
  DFFHQx4_ASAP7_75t_*     "Q-output flop with no scan twin"
  DFFLQx4_ASAP7_75t_*     "Q-output flop with no scan twin"
  DFFASRHQNx1_ASAP7_75t_* "asynchronous set and reset, no scan twin"
  DHLx*_ASAP7_75t_*       "latch, none in the design"
  DLLx*_ASAP7_75t_*       "latch, none in the design"
}

# Clock-tree, hold and tie cells
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_buffer BUFx2_ASAP7_75t_R
set tie_high    {TIEHIx1_ASAP7_75t_L H}
set tie_low     {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Cell names of the installed slow-corner libraries
# ----------------------------------------------------------------------------

proc read_cell_names {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return [regexp -all -inline {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
}

set library_cells {}
foreach path [glob -directory $stock_dir/lib/NLDM asap7sc7p5t_*_SS_nldm_*.lib*] {
  if {[regexp {_SRAM_|_FAKE\.lib} $path]} {
    continue
  }
  foreach {match name} [read_cell_names $path] {
    dict set library_cells $name 1
  }
}
if {[dict size $library_cells] == 0} {
  puts stderr "setup_kit: no standard-cell Liberty found under $stock_dir/lib/NLDM"
  exit 1
}

# Every named cell and every pattern must exist in the kit
set missing {}
foreach name [concat $cts_buffers [list $hold_buffer [lindex $tie_high 0] [lindex $tie_low 0]]] {
  if {![dict exists $library_cells $name]} {
    lappend missing $name
  }
}
foreach {pattern reason} $barred {
  if {[llength [lsearch -all -glob [dict keys $library_cells] $pattern]] == 0} {
    lappend missing $pattern
  }
}
if {[llength $missing] > 0} {
  puts stderr "setup_kit: not in the installed libraries: [join $missing {, }]"
  exit 1
}

# ----------------------------------------------------------------------------
# Platform folder of links
# ----------------------------------------------------------------------------

file delete -force $kit_dir
file mkdir $kit_dir
foreach entry [glob -directory $stock_dir -tails *] {
  if {$entry eq "config.mk"} {
    continue
  }
  file link -symbolic [file join $kit_dir $entry] [file join $stock_dir $entry]
}

# ----------------------------------------------------------------------------
# kit.mk and config.mk
# ----------------------------------------------------------------------------

# The platform's own don't-use list is kept and extended
set stock_dont_use {}
set channel [open $stock_dir/config.mk r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> words]} {
    lappend stock_dont_use {*}$words
  }
}
close $channel
if {[llength $stock_dont_use] == 0} {
  puts stderr "setup_kit: no DONT_USE_CELLS in $stock_dir/config.mk"
  exit 1
}

set out [open $kit_dir/kit.mk w]
puts $out "# Written by flow/kit/setup_kit.tcl from $stock_dir; not edited by hand."
puts $out ""
puts $out "KIT_PLATFORM_DIR    = $kit_dir"
puts $out ""
puts $out "# Layer limits"
puts $out "KIT_MIN_LAYER       = $min_signal_layer"
puts $out "KIT_MAX_LAYER       = $max_signal_layer"
puts $out "KIT_MIN_CLOCK_LAYER = $min_clock_layer"
puts $out ""
puts $out "# Don't-use cells"
puts $out "KIT_DONT_USE        = $stock_dont_use"
foreach {pattern reason} $barred {
  puts $out [format "KIT_DONT_USE       += %-24s # %s" $pattern $reason]
}
puts $out ""
puts $out "# Clock-tree, hold and tie cells"
puts $out "KIT_CTS_BUFFERS     = $cts_buffers"
puts $out "KIT_HOLD_BUFFER     = $hold_buffer"
puts $out "KIT_TIE_HIGH        = $tie_high"
puts $out "KIT_TIE_LOW         = $tie_low"
close $out

set out [open $kit_dir/config.mk.tmp w]
puts $out "# Written by flow/kit/setup_kit.tcl from $stock_dir; not edited by hand."
puts $out ""
puts $out "include $stock_dir/config.mk"
puts $out "include $kit_dir/kit.mk"
puts $out ""
puts $out "export MIN_ROUTING_LAYER     ?= \$(KIT_MIN_LAYER)"
puts $out "export MIN_CLK_ROUTING_LAYER ?= \$(KIT_MIN_CLOCK_LAYER)"
puts $out "ifneq (\$(filter M8 M9,\$(MAX_ROUTING_LAYER)),)"
puts $out "  \$(error MAX_ROUTING_LAYER \$(MAX_ROUTING_LAYER) is above \$(KIT_MAX_LAYER), the kit's top signal layer)"
puts $out "endif"
puts $out "export DONT_USE_CELLS         = \$(strip \$(KIT_DONT_USE))"
puts $out "export CTS_BUF_LIST           = \$(KIT_CTS_BUFFERS)"
puts $out "export HOLD_BUF_CELL          = \$(KIT_HOLD_BUFFER)"
puts $out "export TIEHI_CELL_AND_PORT    = \$(KIT_TIE_HIGH)"
puts $out "export TIELO_CELL_AND_PORT    = \$(KIT_TIE_LOW)"
close $out
file rename -force $kit_dir/config.mk.tmp $kit_dir/config.mk

puts "setup_kit: $kit_dir from $stock_dir ([dict size $library_cells] cells checked)"
