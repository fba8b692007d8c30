# ============================================================================
# scan_swap.tcl  Flip-flops replaced by scan flip-flops
# ============================================================================

# Each top flop is rebuilt under its own name with the scan master of the
# same drive and threshold, since odb cannot swap masters whose pins differ.
# SDFH has QN only, as DFFHQN has, so the stored value keeps its polarity.
# The slices come scanned and are left alone. SI stays open until the stitch.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan swap: no net on port scan_en"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|ICG)} $master]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      error "scan swap: [$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flip-flops now scan flip-flops"
