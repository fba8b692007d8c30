# ============================================================================
# timing_load.tcl  Netlists and parasitics of one level for the timer
# ============================================================================

# The check's own lines go to the log and to its report, which starts empty
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
  close [open $::env(CHECK_REPORT) w]
}

proc say {text} {
  puts $text
  if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set out [open $::env(CHECK_REPORT) a]
    puts $out $text
    close $out
  }
}

# Ends the session with a failure when an input is missing
proc require_file {check path what} {
  if {$path eq "" || ![file isfile $path]} {
    say "$check: cannot run: no $what ($path)"
    say "[string toupper $check] FAIL"
    exit 1
  }
}

# Sign-off lists every endpoint as: slack SIDE ROLE PORT SLACK_NS PIN START,
# and ends its list with a line 'end'. Returns each pin's slack in ps.
proc signoff_slacks {check file side} {
  require_file $check $file "sign-off slacks"
  set slacks {}
  set finished 0
  set facts [open $file]
  while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "end"} {
      set finished 1
    }
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
      continue
    }
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      close $facts
      say "$check: cannot run: $file: line not understood: $line"
      say "[string toupper $check] FAIL"
      exit 1
    }
    dict set slacks [lindex $fields 5] [expr {[lindex $fields 4] * 1e3}]
  }
  close $facts
  if {!$finished || [dict size $slacks] == 0} {
    say "$check: cannot run: $file is incomplete"
    say "[string toupper $check] FAIL"
    exit 1
  }
  return $slacks
}

# The pins of the given number of worst slacks
proc worst_of {slacks count} {
  set order [lsort -real -stride 2 -index 1 $slacks]
  return [dict keys [lrange $order 0 [expr {2 * $count - 1}]]]
}

proc env_or_empty {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# Reads the level named by CHECK_LEVEL. The top is read with each slice copy
# as its own hierarchy, so that the slice parasitics can be read once for
# every copy by instance path.
proc load_level {check} {
  set level [env_or_empty CHECK_LEVEL]
  foreach library [env_or_empty CHECK_LIBS] {
    require_file $check $library "Liberty file"
    read_liberty $library
  }

  if {$level eq "mrl"} {
    foreach {variable what} {
      CHECK_TOP_NETLIST "top netlist" CHECK_TOP_SPEF "top parasitics"
      CHECK_SLICE_NETLIST "slice netlist" CHECK_SLICE_SPEF "slice parasitics"
    } {
      require_file $check [env_or_empty $variable] $what
    }
    foreach lef [env_or_empty CHECK_LEFS] {
      require_file $check $lef "LEF file"
      read_lef $lef
    }
    read_verilog $::env(CHECK_TOP_NETLIST)
    read_verilog $::env(CHECK_SLICE_NETLIST)
    link_design -hier mrl
    read_spef $::env(CHECK_TOP_SPEF)
    set copies 0
    # The hierarchical link names each copy's module mrl_slice_<instance>
    foreach cell [get_cells *] {
      if {[get_property $cell is_hierarchical] && [string match mrl_slice* [get_property $cell ref_name]]} {
        read_spef -path [get_full_name $cell] $::env(CHECK_SLICE_SPEF)
        incr copies
      }
    }
    if {$copies != 8} {
      say "$check: cannot run: $copies slice copies in the top netlist, expected 8"
      say "[string toupper $check] FAIL"
      exit 1
    }
    say "$check: top $::env(CHECK_TOP_NETLIST) with $::env(CHECK_TOP_SPEF)"
    say "$check: $copies slice copies $::env(CHECK_SLICE_NETLIST) with $::env(CHECK_SLICE_SPEF)"
    return mrl
  }

  if {$level eq "mrl_slice"} {
    set database [env_or_empty CHECK_SLICE_DB]
    set spef     [env_or_empty CHECK_SLICE_SPEF]
    if {$database ne ""} {
      require_file $check $database "slice database"
      read_db $database
    } else {
      require_file $check [env_or_empty CHECK_SLICE_NETLIST] "slice netlist"
      require_file $check $spef "slice parasitics"
      foreach lef [env_or_empty CHECK_LEFS] {
        require_file $check $lef "LEF file"
        read_lef $lef
      }
      read_verilog $::env(CHECK_SLICE_NETLIST)
      link_design mrl_slice
    }

    # A database before routing has no parasitics of its own
    if {$spef ne ""} {
      require_file $check $spef "slice parasitics"
      read_spef $spef
      say "$check: slice alone, [expr {$database ne {} ? $database : $::env(CHECK_SLICE_NETLIST)}] with $spef"
    } else {
      require_file $check [env_or_empty CHECK_PARASITICS_TCL] "wire estimate settings"
      source $::env(CHECK_PARASITICS_TCL)
      estimate_parasitics -placement
      say "$check: slice alone, $database with placement estimates"
    }
    return mrl_slice
  }

  say "$check: cannot run: CHECK_LEVEL is '$level', not mrl or mrl_slice"
  say "[string toupper $check] FAIL"
  exit 1
}
