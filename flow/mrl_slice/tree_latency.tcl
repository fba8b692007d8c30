# ============================================================================
# tree_latency.tcl  Clock latencies in force, as the timer writes them
# ============================================================================

# Returns {pin {NAME {-min -max}} clock {NAME {-min -max}}} for every clock
# latency that the session holds. The timer has no query for them, so its
# own SDC is written and read back.
proc tree_latency_pins {} {
  set file [file join $::env(OBJECTS_DIR) tree_latency.sdc]
  write_sdc -no_timestamp $file
  set found {pin {} clock {}}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![string match set_clock_latency* $line]} {
      continue
    }
    if {![regexp {^set_clock_latency (-min |-max )?\S+ \[get_(pins|clocks) \{([^\}]+)\}\]$} $line -> side kind name]} {
      close $channel
      error "tree latency: line not understood: $line"
    }
    set kind [expr {$kind eq "pins" ? "pin" : "clock"}]
    set side [expr {$side eq "" ? {-min -max} : [string trim $side]}]
    dict update found $kind names {
      dict lappend names $name {*}$side
    }
  }
  close $channel
  file delete $file
  return $found
}
