# ============================================================================
# stage_margins.tcl  Setup slack of one flow stage against sign-off
# ============================================================================

source [file join [file dirname [info script]] timing_load.tcl]

set check "stage margins"
set endpoints 1000
set share_of_period 0.03

proc give_up {text} {
  say "stage margins: cannot run: $text"
  say "STAGE MARGINS FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Stage as the flow times it
# ----------------------------------------------------------------------------

set stage [env_or_empty STAGE_NAME]
foreach {variable what} {STAGE_DB "stage database" STAGE_REFERENCE "sign-off slacks"} {
  require_file $check [env_or_empty $variable] $what
}
if {[env_or_empty STAGE_SDC] eq "" || [env_or_empty CHECK_LIBS] eq ""} {
  give_up "no constraints or no Liberty files for $stage"
}
foreach library $::env(CHECK_LIBS) {
  require_file $check $library "Liberty file"
  read_liberty $library
}
read_db $::env(STAGE_DB)

# The stage's own constraints, as the flow wrote them, then any given after
foreach sdc $::env(STAGE_SDC) {
  require_file $check $sdc "constraints"
  read_sdc $sdc
}

# Placement and global-route estimates come from the flow's wire settings
set parasitics [env_or_empty STAGE_PARASITICS]
switch -- $parasitics {
  placement - global_route {
    require_file $check [env_or_empty STAGE_WIRE_RC] "flow wire settings"
    source $::env(STAGE_WIRE_RC)
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    } elseif {[grt::have_routes]} {
      estimate_parasitics -global_routing
    } else {
      give_up "$::env(STAGE_DB) holds no global route"
    }
  }
  default {
    require_file $check $parasitics "extracted parasitics"
    read_spef $parasitics
  }
}

set period ""
foreach clock [all_clocks] {
  set length [get_property $clock period]
  if {$period eq "" || $length < $period} {
    set period $length
  }
}
if {$period eq ""} {
  give_up "no clock in the constraints of $stage"
}
set limit [expr {$share_of_period * $period}]

# Slack of every setup endpoint, in ps
set stage_slack {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  dict set stage_slack [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
}
if {[dict size $stage_slack] == 0} {
  give_up "$stage has no setup endpoint"
}

# ----------------------------------------------------------------------------
# Sign-off slacks
# ----------------------------------------------------------------------------

set reference [signoff_slacks $check $::env(STAGE_REFERENCE) max]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# The worst endpoints of either side are compared, so that an endpoint that
# the stage reads too kindly is caught even where it looks safe there.
set compared [lsort -unique [concat [worst_of $stage_slack $endpoints] [worst_of $reference $endpoints]]]

set unmatched {}
set optimism {}
foreach pin $compared {
  if {![dict exists $stage_slack $pin] || ![dict exists $reference $pin]} {
    lappend unmatched $pin
    continue
  }
  lappend optimism [list [expr {[dict get $stage_slack $pin] - [dict get $reference $pin]}] $pin]
}
if {[llength $unmatched]} {
  give_up "[llength $unmatched] endpoints are timed on one side only, [lindex $unmatched 0] first"
}

set optimism [lsort -real -decreasing -index 0 $optimism]
set largest [lindex $optimism 0 0]
set over 0
foreach entry $optimism {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}

say [format "stage margins: %s, %s, against %s" $stage $::env(STAGE_DB) $::env(STAGE_REFERENCE)]
say [format "stage margins: %s, limit %.1f ps, %g%% of the %g ps period of the fastest clock" $stage $limit \
  [expr {100 * $share_of_period}] $period]
say [format "stage margins: %s, worst setup slack %.1f ps, sign-off's %.1f ps" $stage \
  [tcl::mathfunc::min {*}[dict values $stage_slack]] [tcl::mathfunc::min {*}[dict values $reference]]]
say [format "%-8s %9s %9s %9s  %s" stage sign-off "stage" optimism endpoint]
foreach entry [lrange $optimism 0 4] {
  lassign $entry difference pin
  say [format "%-8s %9.1f %9.1f %9.1f  %s" $stage [dict get $reference $pin] [dict get $stage_slack $pin] $difference $pin]
}
set verdict [expr {$over ? "FAIL" : "PASS"}]
say [format "stage margins: %-8s %9d %12.1f %9d %9.1f  %s" $stage [llength $optimism] $largest $over $limit $verdict]
say "STAGE MARGINS $verdict"
exit [expr {$over ? 1 : 0}]
