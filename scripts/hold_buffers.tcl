# ============================================================================
# hold_buffers.tcl  Hold buffers of the routed top, by path
# ============================================================================

source [file join [file dirname [info script]] timing_load.tcl]

set check "hold buffers"

proc give_up {text} {
  say "hold buffers: cannot run: $text"
  say "HOLD BUFFERS FAIL"
  exit 1
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# The fast corner unless HOLD_CORNER names the slow one. Each corner gets
# the kit's cells and the slice view of that corner alone. The macros have
# a typical view only, which every corner reads.
set corner [expr {[env_or_empty HOLD_CORNER] eq "" ? "fast" : $::env(HOLD_CORNER)}]
switch -- $corner {
  fast    { set own FF;  set others {SS TT}; set view mrl_slice_fast.lib }
  slow    { set own SS;  set others {FF TT}; set view mrl_slice_slow.lib }
  default { give_up "HOLD_CORNER is '$corner', not fast or slow" }
}

# The flow's hold repair margin, to count the paths that it padded for
set margin [env_or_empty HOLD_MARGIN_PS]
if {![string is double -strict $margin]} {
  give_up "HOLD_MARGIN_PS is '$margin', not the repair margin in ps"
}

set libraries [env_or_empty CHECK_LIBS]
if {[llength $libraries] == 0} {
  give_up "no Liberty files (CHECK_LIBS)"
}
set views 0
set cells 0
foreach library $libraries {
  require_file $check $library "Liberty file"
  set base [file tail $library]
  foreach other $others {
    if {[string match *_${other}_* $base]} {
      give_up "$base is no $corner-corner library"
    }
  }
  if {[string match mrl_slice_* $base]} {
    if {$base ne $view} {
      give_up "$base is no $corner-corner view of the slice"
    }
    incr views
  }
  if {[string match *_${own}_* $base]} {
    incr cells
  }
}
if {$cells == 0} {
  give_up "no $own cell library among the Liberty files"
}
if {$views != 1} {
  give_up "$views slice views among the Liberty files, expected $view alone"
}

foreach {variable what} {HOLD_DB "top database" CHECK_SDC "functional constraints"} {
  require_file $check [env_or_empty $variable] $what
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HOLD_DB)

# Extracted parasitics, or the flow's own estimate at placement or after
# global routing, as the repair of that stage saw it
set parasitics [env_or_empty HOLD_PARASITICS]
switch -- $parasitics {
  placement - global_route {
    require_file $check [env_or_empty HOLD_WIRE_RC] "flow wire settings"
    source $::env(HOLD_WIRE_RC)
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    } elseif {[grt::have_routes]} {
      estimate_parasitics -global_routing
    } else {
      give_up "$::env(HOLD_DB) holds no global route"
    }
  }
  default {
    require_file $check $parasitics "extracted parasitics"
    read_spef $parasitics
  }
}

# Port budgets count from the registers' mean clock arrival on this layout,
# so the constraints are read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set slices [get_cells -quiet -filter "ref_name == mrl_slice" *]
if {[llength $slices] != 8} {
  give_up "[llength $slices] slices in $::env(HOLD_DB), expected 8"
}
set slice_cell [lindex [get_lib_cells -quiet */mrl_slice] 0]
if {$slice_cell eq ""} {
  give_up "the slice has no timing view"
}
set hold_cells [get_cells -quiet hold*]
if {[llength $hold_cells] == 0} {
  give_up "no hold buffers (hold*) in $::env(HOLD_DB)"
}
say "hold buffers: $::env(HOLD_DB) with $parasitics, $corner corner"
say [format "hold buffers: worst hold slack %.2f ps" [ps [sta::worst_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Stage that added each buffer
# ----------------------------------------------------------------------------

# HOLD_STAGE_CELLS names the cell list of each stage, earliest first, as
# stage:file. A buffer belongs to the first stage whose list holds it.
set stages {}
set first_stage [dict create]
foreach entry [env_or_empty HOLD_STAGE_CELLS] {
  set at [string first : $entry]
  set stage [string range $entry 0 [expr {$at - 1}]]
  set file [string range $entry [expr {$at + 1}] end]
  require_file $check $file "cell list of $stage"
  lappend stages $stage
  set channel [open $file]
  foreach name [split [read $channel] \n] {
    if {[string match hold* $name] && ![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
    }
  }
  close $channel
}
if {[llength $stages] == 0} {
  give_up "no stage cell lists (HOLD_STAGE_CELLS)"
}

# ----------------------------------------------------------------------------
# Slice view insertion
# ----------------------------------------------------------------------------

# The slice's arcs from its clk pin hold its own tree, whose delay the view
# also gives as min and max clock tree path tables. They are read here to
# place the slice's registers on the clock.
proc view_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set tables [dict create]
  foreach side {min max} {
    set pattern [string map [list SIDE $side] \
      {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      give_up "$file has no ${side}_clock_tree_path table"
    }
    set pattern [string map [list TEMPLATE $template] \
      {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      give_up "$file has no table template $template"
    }
    dict set tables $side [list [split $index ,] [split $values ,]]
  }
  return $tables
}

proc table_at {table x} {
  lassign $table index values
  set i 0
  while {$i < [llength $index] - 2 && $x > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

set insertion [view_insertion [get_property $slice_cell filename]]

# ----------------------------------------------------------------------------
# Path through each buffer
# ----------------------------------------------------------------------------

proc kind_of {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return port
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "mrl_slice"} {
    return slice
  }
  return register
}

# Both lists run from the register toward the clock pin. The deepest pin
# that they share is the common point of the credit.
proc common_point {launch capture} {
  set shared ""
  foreach a [lreverse $launch] b [lreverse $capture] {
    if {$a ne $b || $a eq ""} {
      break
    }
    set shared $a
  }
  return $shared
}

proc depth_of {pin launch_net capture_net} {
  if {$pin eq ""} {
    return none
  }
  if {$launch_net ne "" && $launch_net eq $capture_net} {
    return "same leaf"
  }
  switch -glob -- [lindex [split $pin /] 0] {
    clk_trunk_* { return trunk }
    clk_tap*    { return tap }
    clkbuf_*    { return tree }
    *u_icg      { return "clock gate" }
    default     { return "clock pin" }
  }
}

proc net_of {pin} {
  get_full_name [get_nets -of_objects $pin]
}

# A port is launched at the reference pin of its clock's mean arrival
set references [dict create]
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  if {[set at [lsearch -exact $words -reference_pin]] >= 0} {
    dict set references [get_name $clock] [lindex $words [expr {$at + 1}]]
  }
}

# Cell delay of every hold buffer on the data path of a path end
proc hold_delays {end} {
  set delays [dict create]
  set previous ""
  foreach point [$end points] {
    set pin [get_full_name [$point pin]]
    if {[regexp {^(hold[0-9]+)/} $pin -> owner] && [string match $owner/* [lindex $previous 0]]} {
      dict set delays $owner [ps [expr {[$point arrival] - [lindex $previous 1]}]]
    }
    set previous [list $pin [$point arrival]]
  }
  return $delays
}

proc path_record {end delays probe} {
  global references
  set start_pin [$end startpoint]
  set end_pin [$end pin]
  set all_pins [[$end path] pins]
  set launch_pins [lrange $all_pins [expr {[lsearch -exact $all_pins $start_pin] + 1}] end]
  set capture_pins [[$end target_clk_path] pins]
  set start_kind [kind_of $start_pin]
  set launch_clock [get_name [$end source_clk]]
  if {$start_kind eq "port"} {
    set launch_pins [list [dict get $references $launch_clock]]
  }
  set launch_pin [lindex $launch_pins 0]
  set capture_pin [lindex $capture_pins 0]
  set common [common_point [lmap pin $launch_pins {get_full_name $pin}] \
    [lmap pin $capture_pins {get_full_name $pin}]]
  dict create \
    start [get_full_name $start_pin] end [get_full_name $end_pin] \
    start_pin $start_pin end_pin $end_pin start_kind $start_kind end_kind [kind_of $end_pin] \
    launch_clock $launch_clock capture_clock [get_name [$end target_clk]] \
    launch_pin $launch_pin capture_pin $capture_pin \
    launch_net [net_of $launch_pin] capture_net [net_of $capture_pin] \
    launch_early [get_property $launch_pin arrival_min_rise] capture_late [ps [$end target_clk_arrival]] \
    launch_slew [get_property $launch_pin slew_min_rise] \
    start_arrival [ps [[lindex [$end points] 0] arrival]] \
    crpr [expr {-[ps [$end check_crpr]]}] margin [ps [$end margin]] \
    required [ps [$end required]] arrival [ps [$end arrival]] slack [ps [$end slack]] \
    common $common depth [depth_of $common [net_of $launch_pin] [net_of $capture_pin]] \
    hold_delay [tcl::mathop::+ 0.0 {*}[dict values $delays]] hold_count [dict size $delays] \
    probe $probe
}

set paths [dict create]
set buffers [dict create]
set unpathed {}
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set end [lindex [sta::find_timing_paths -path_delay min -through $output \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq "" || [$end is_unconstrained]} {
    lappend unpathed $name
    continue
  }
  set key "[get_full_name [$end startpoint]] [get_full_name [$end pin]]"
  set delays [hold_delays $end]
  dict set buffers $name [list $key [expr {[dict exists $delays $name] ? [dict get $delays $name] : 0.0}]]
  if {![dict exists $paths $key]} {
    dict set paths $key [path_record $end $delays $name]
  }
}
if {[dict size $paths] == 0} {
  give_up "no hold buffer lies on a timed path"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set class_names {scan "scan shift within the top" slice_top "slice to top" top_slice "top to slice"
                 port_in "port to register" port_out "register to port" crossing "clk to reg_clk or back"
                 registers "register block" other "other top register paths"}

proc class_of {path} {
  dict with path {
    if {$start_kind eq "register" && $end_kind eq "register" && [string match */SI $end]} {
      return scan
    }
    if {$start_kind eq "slice" && $end_kind eq "register"} {
      return slice_top
    }
    if {$end_kind eq "slice"} {
      return top_slice
    }
    if {$start_kind eq "port"} {
      return port_in
    }
    if {$end_kind eq "port"} {
      return port_out
    }
    if {$launch_clock ne $capture_clock} {
      return crossing
    }
    if {[string match u_csr.* $start] || [string match u_csr.* $end]} {
      return registers
    }
  }
  return other
}

set members [dict create]
dict for {key path} $paths {
  dict lappend members [class_of $path] $key
}
set class_buffers [dict create]
set class_delay [dict create]
set class_stages [dict create]
dict for {name entry} $buffers {
  lassign $entry key delay
  set class [class_of [dict get $paths $key]]
  dict lappend class_buffers $class $name
  if {![dict exists $class_delay $class]} {
    dict set class_delay $class 0.0
  }
  dict set class_delay $class [expr {[dict get $class_delay $class] + $delay}]
  set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : "none"}]
  dict incr class_stages "$class $stage"
}

# Buffers whose own path is one of these, and their summed delay
proc buffers_on {keys} {
  global buffers
  set wanted [dict create]
  foreach key $keys {
    dict set wanted $key 1
  }
  set count 0
  set delay 0.0
  dict for {name entry} $buffers {
    if {[dict exists $wanted [lindex $entry 0]]} {
      incr count
      set delay [expr {$delay + [lindex $entry 1]}]
    }
  }
  list $count $delay
}

proc field_mean {keys field} {
  global paths
  mean [lmap key $keys {dict get $paths $key $field}]
}

# ----------------------------------------------------------------------------
# Reports under the constraints
# ----------------------------------------------------------------------------

# Worst is the path that carries the most hold-buffer delay, typical the
# median of its class by that delay.
proc by_padding {a b} {
  global paths
  set x [dict get $paths $a hold_delay]
  set y [dict get $paths $b hold_delay]
  if {$x != $y} {
    return [expr {$x < $y ? 1 : -1}]
  }
  string compare $a $b
}

proc report_text {args} {
  with_output_to_variable text [list report_checks -path_delay min -format full_clock_expanded \
    -fields {slew cap} -digits 2 {*}$args]
  return $text
}

set worked {}
dict for {class label} $class_names {
  if {[dict exists $members $class]} {
    set worst [lindex [lsort -command by_padding [dict get $members $class]] 0]
    set probe [dict get $paths $worst probe]
    lappend worked $class [report_text -through [get_pins -of_objects [get_cells $probe] -filter "direction == output"]]
  }
}

# Named input ports, every endpoint of each
set port_paths [dict create]
set port_reports {}
foreach name [env_or_empty HOLD_PORTS] {
  set port [get_ports -quiet $name]
  if {[llength $port] == 0} {
    give_up "no port $name"
  }
  set worst ""
  foreach pin [get_fanout -from $port -flat -endpoints_only] {
    set end [lindex [sta::find_timing_paths -path_delay min -from $port -to $pin \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq "" || [$end is_unconstrained]} {
      continue
    }
    dict set port_paths "$name [get_full_name $pin]" [path_record $end [hold_delays $end] ""]
    if {$worst eq "" || [$end slack] < [lindex $worst 0]} {
      set worst [list [$end slack] $pin]
    }
  }
  if {$worst eq ""} {
    give_up "port $name reaches no timed endpoint"
  }
  lappend port_reports $name [report_text -from $port -to [lindex $worst 1]]
}

# ----------------------------------------------------------------------------
# Nominal clock arrivals
# ----------------------------------------------------------------------------

# The derates are taken off to split each clock arrival into its nominal
# delay and the rest, the derate and the early and late slew spread. Skew
# compares the late nominal arrivals, so that it is the tree's alone. The
# constraints are not used after this.
proc split_clocks {path} {
  global insertion
  set launch_pin [dict get $path launch_pin]
  set launch_early [dict get $path launch_early]
  set launch_nominal [get_property $launch_pin arrival_max_rise]
  set capture_nominal [get_property [dict get $path capture_pin] arrival_max_rise]

  # A slice launches from its registers, one view insertion after its pin.
  # The view was written with the slice's own derates, so its nominal
  # insertion is midway between its min and max tables.
  set view_nominal 0.0
  set view_early 0.0
  if {[dict get $path start_kind] eq "slice"} {
    set slew [dict get $path launch_slew]
    set view_min [table_at [dict get $insertion min] $slew]
    set view_nominal [expr {([table_at [dict get $insertion max] $slew] + $view_min) / 2}]
    set view_early [expr {$view_min * $launch_early / [get_property $launch_pin arrival_min_rise]}]
  }
  set launch_register [expr {$launch_early + $view_early}]

  # The slice's own arc from its clk pin, early and without derates
  set arc_early 0.0
  set arc_nominal 0.0
  if {[dict get $path start_kind] eq "slice"} {
    set end [lindex [sta::find_timing_paths -path_delay min -from [dict get $path start_pin] \
      -to [dict get $path end_pin] -group_path_count 1 -endpoint_path_count 1] 0]
    set arc_early [expr {[dict get $path start_arrival] - $launch_early}]
    set arc_nominal [expr {[ps [[lindex [$end points] 0] arrival]] - [get_property $launch_pin arrival_min_rise]}]
  }
  set skew [expr {$capture_nominal - $launch_nominal - $view_nominal}]
  set derate [expr {$launch_nominal + $view_nominal - $launch_register \
    + [dict get $path capture_late] - $capture_nominal}]
  set derate_after [expr {$derate - [dict get $path crpr]}]
  set uncertainty [expr {[dict get $path required] - [dict get $path capture_late] \
    + [dict get $path crpr] - [dict get $path margin]}]
  set data [expr {[dict get $path arrival] - $launch_register - [dict get $path hold_delay]}]
  set need [expr {$skew + $derate_after + $uncertainty + [dict get $path margin] - $data}]
  foreach field {launch_nominal capture_nominal view_nominal launch_register arc_early arc_nominal skew
                 derate derate_after uncertainty data need} {
    dict set path $field [set $field]
  }
  return $path
}

unset_timing_derate
dict for {key path} $paths {
  dict set paths $key [split_clocks $path]
}
dict for {key path} $port_paths {
  dict set port_paths $key [split_clocks $path]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

say ""
say "Hold buffers by the path that each one sits on, the worst min path through the buffer at"
say "the $corner corner, and the stage that added them. Skew is the nominal capture minus launch"
say "clock arrival, derate the derate on both clock paths less the CRPR credit, both means over"
say "the paths. Need sum adds up what the failing paths lack without their buffers, fail counts"
say [format "those paths and <margin the paths within the repair margin of %.0f ps. Delays in ps." $margin]
say ""
set header [format "%-28s %6s %7s" class paths buffers]
foreach stage $stages {
  append header [format " %9s" $stage]
}
append header [format " %10s %9s %7s %7s %6s %6s %7s" "delay sum" "need sum" skew derate crpr fail "<margin"]
say $header
set total_buffers 0
set total_delay 0.0
set total_failing 0
set total_need 0.0
dict for {class label} $class_names {
  if {![dict exists $members $class]} {
    continue
  }
  set keys [dict get $members $class]
  set count [llength [dict get $class_buffers $class]]
  set line [format "%-28s %6d %7d" $label [llength $keys] $count]
  foreach stage $stages {
    set added [expr {[dict exists $class_stages "$class $stage"] ? [dict get $class_stages "$class $stage"] : 0}]
    append line [format " %9d" $added]
  }
  set failing 0
  set short 0
  set need_sum 0.0
  foreach key $keys {
    set need [dict get $paths $key need]
    if {$need > 0} {
      incr failing
      set need_sum [expr {$need_sum + $need}]
    }
    if {$need > -$margin} {
      incr short
    }
  }
  append line [format " %10.1f %9.1f %7.1f %7.1f %6.1f %6d %7d" [dict get $class_delay $class] $need_sum \
    [field_mean $keys skew] [field_mean $keys derate_after] [field_mean $keys crpr] $failing $short]
  say $line
  incr total_buffers $count
  incr total_failing $failing
  set total_delay [expr {$total_delay + [dict get $class_delay $class]}]
  set total_need [expr {$total_need + $need_sum}]
}
say [format "%-28s %6d %7d" total [dict size $paths] $total_buffers]
say [format "hold buffers: %d buffers on %d paths, %.1f ps in all, %d on no timed path" \
  [dict size $buffers] [dict size $paths] $total_delay [llength $unpathed]]
say [format "hold buffers: %d paths fail without their buffers, short of %.1f ps in all" \
  $total_failing $total_need]

proc make_up {class which path} {
  set common [dict get $path common]
  format "%-10s %-8s %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %7.1f %7.1f %7.1f %7.1f  %s (%s)" \
    $class $which [dict get $path skew] [dict get $path derate] [dict get $path crpr] \
    [dict get $path derate_after] [dict get $path uncertainty] [dict get $path margin] \
    [dict get $path data] [dict get $path need] [dict get $path hold_delay] [dict get $path slack] \
    [expr {$common eq "" ? "none" : $common}] [dict get $path depth]
}

say ""
say "Make-up of the hold check on the worst and a typical path of each class. Need is what the"
say "check asks beyond the data delay without hold buffers (skew, derate after CRPR, uncertainty"
say "and library hold time less that data delay), and the slack is the buffers' delay less it."
say ""
say [format "%-10s %-8s %7s %7s %6s %6s %6s %6s %7s %7s %7s %7s  %s" class path skew derate crpr \
  after uncert lib data need buffers slack "common point (depth)"]
dict for {class label} $class_names {
  if {![dict exists $members $class]} {
    continue
  }
  set ranked [lsort -command by_padding [dict get $members $class]]
  say [make_up $class worst [dict get $paths [lindex $ranked 0]]]
  say [make_up $class typical [dict get $paths [lindex $ranked [expr {[llength $ranked] / 2}]]]]
}

say ""
say "Common point of the two clock paths, paths of each class by its depth."
say ""
dict for {class label} $class_names {
  if {![dict exists $members $class]} {
    continue
  }
  set depths [dict create]
  foreach key [dict get $members $class] {
    dict incr depths [dict get $paths $key depth]
  }
  set line [format "%-10s" $class]
  foreach depth {"same leaf" "clock gate" tree tap trunk "clock pin" none} {
    if {[dict exists $depths $depth]} {
      append line [format "  %s %d" $depth [dict get $depths $depth]]
    }
  }
  say $line
}

# ----------------------------------------------------------------------------
# Groups within the classes
# ----------------------------------------------------------------------------

proc group_of {pin} {
  set parts [split [regsub -all {\[[0-9]+\]} [lindex [split $pin /] 0] {}] .]
  set kept {}
  set units 0
  foreach part [lrange $parts 0 end-1] {
    lappend kept $part
    if {[string match u_* $part] && [incr units] == 2} {
      break
    }
  }
  join $kept .
}

proc leaves_of {path} {
  expr {[dict get $path launch_net] eq [dict get $path capture_net] ? "one leaf" : "across leaves"}
}

# Paths of a class in groups, the group of each given by a command on it
proc grouped {class command} {
  global members paths
  set groups [dict create]
  if {[dict exists $members $class]} {
    foreach key [dict get $members $class] {
      dict lappend groups [{*}$command [dict get $paths $key]] $key
    }
  }
  return $groups
}

proc group_table {title groups} {
  global paths
  if {[dict size $groups] == 0} {
    return
  }
  say ""
  foreach line $title {
    say $line
  }
  say ""
  say [format "%-52s %6s %7s %10s %8s %8s %7s %7s %7s" group paths buffers "delay sum" launch capture \
    skew derate bare]
  foreach group [lsort [dict keys $groups]] {
    set keys [dict get $groups $group]
    lassign [buffers_on $keys] count delay
    say [format "%-52s %6d %7d %10.1f %8.1f %8.1f %7.1f %7.1f %7.1f" $group [llength $keys] $count $delay \
      [field_mean $keys launch_register] [field_mean $keys capture_late] [field_mean $keys skew] \
      [field_mean $keys derate_after] [expr {-[field_mean $keys need]}]]
  }
}

say ""
say "The tables below split classes into groups. Launch is the mean early clock arrival at the"
say "launching registers, for a slice its pin and view insertion, and capture the mean late"
say "arrival at the capturing ones. Skew and derate are as above, and bare is the mean slack"
say "that the paths would have without their hold buffers."

group_table {"Scan shift within the top by clock leaf, the clock net at each flop's CLK pin."} \
  [grouped scan leaves_of]
group_table {"Scan shift within the top by the common point of the two clock paths."} \
  [grouped scan {apply {{path} {dict get $path depth}}}]

# Every link of the top's chains, buffered or not
set links 0
set across 0
foreach pin [get_pins -quiet -hierarchical */SI] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "mrl_slice"} {
    continue
  }
  set end [lindex [sta::find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq "" || [kind_of [$end startpoint]] ne "register"} {
    continue
  }
  set all_pins [[$end path] pins]
  set launch [lindex $all_pins [expr {[lsearch -exact $all_pins [$end startpoint]] + 1}]]
  incr links
  if {[net_of $launch] ne [net_of [lindex [[$end target_clk_path] pins] 0]]} {
    incr across
  }
}
say [format "hold buffers: %d chain links between top flops, %d of them across leaves" $links $across]

group_table {"Slice to top by the capturing unit."} \
  [grouped slice_top {apply {{path} {group_of [dict get $path end]}}}]
group_table {"Slice to top by the launching slice."} \
  [grouped slice_top {apply {{path} {lindex [split [dict get $path start] /] 0}}}]
if {[dict exists $members slice_top]} {
  set slew [field_mean [dict get $members slice_top] launch_slew]
  say [format "hold buffers: view insertion %.1f ps min, %.1f ps max at the mean slice clock slew of %.1f ps" \
    [table_at [dict get $insertion min] $slew] [table_at [dict get $insertion max] $slew] $slew]
  say [format "hold buffers: slice arcs from clk to the launching pin %.1f ps early, %.1f ps without derates" \
    [field_mean [dict get $members slice_top] arc_early] [field_mean [dict get $members slice_top] arc_nominal]]
}
group_table {"Other top register paths by the capturing unit."} \
  [grouped other {apply {{path} {group_of [dict get $path end]}}}]

# ----------------------------------------------------------------------------
# Named ports
# ----------------------------------------------------------------------------

if {[dict size $port_paths]} {
  say ""
  say "Named input ports and each endpoint behind them. The port is launched at the early arrival"
  say "of its clock's reference pin, the register nearest the mean arrival."
  say ""
  say [format "%-12s %-62s %8s %8s %6s %7s %7s %7s %7s" port endpoint launch capture lib data \
    need buffers slack]
  dict for {key path} $port_paths {
    say [format "%-12s %-62s %8.1f %8.1f %6.1f %7.1f %7.1f %7.1f %7.1f" [lindex $key 0] [lindex $key 1] \
      [dict get $path launch_register] [dict get $path capture_late] [dict get $path margin] \
      [dict get $path data] [dict get $path need] [dict get $path hold_delay] [dict get $path slack]]
  }
  dict for {clock pin} $references {
    say [format "hold buffers: %s reference pin %s" $clock [get_full_name $pin]]
  }
}

# ----------------------------------------------------------------------------
# Worked paths
# ----------------------------------------------------------------------------

foreach {class text} $worked {
  say ""
  say "Worst path of class $class, through one of its hold buffers"
  say $text
}
foreach {name text} $port_reports {
  say ""
  say "Least hold slack from port $name"
  say $text
}

# ----------------------------------------------------------------------------
# Path list
# ----------------------------------------------------------------------------

set detail [env_or_empty HOLD_DETAIL]
if {$detail ne ""} {
  set fields {start end launch_clock capture_clock launch_net capture_net launch_register capture_late
              skew derate crpr derate_after uncertainty margin data need hold_count hold_delay slack common depth}
  set channel [open $detail w]
  puts $channel [join [concat class $fields] \t]
  dict for {key path} $paths {
    puts $channel [join [concat [class_of $path] [lmap field $fields {dict get $path $field}]] \t]
  }
  close $channel
  say "hold buffers: path list in $detail"
}
say "HOLD BUFFERS DONE"
