# ============================================================================
# guides.tcl  Placement regions of the top logic by unit
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline_from_db]
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Region by instance name
# ----------------------------------------------------------------------------

# Makes an inclusive region and puts every instance whose name matches one of
# the patterns into its group. The database keeps the netlist's escapes in
# names (g_queue\[0\]), which are dropped before matching.
proc guide_region {name box patterns} {
  set block [ord::get_db_block]
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
                            [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "guides: no instance matches $patterns for region $name"
  }
  puts [format "guides: %-16s %5d registers in (%.1f %.1f) (%.1f %.1f)" $name $count $x1 $y1 $x2 $y2]
}

# ----------------------------------------------------------------------------
# West strip
# ----------------------------------------------------------------------------

# The register block, the reset synchronizers and the aging unit. The
# counters and the reset distribution registers stay free, near the slices
# whose pins they serve.
set margin $::top_core_margin
set halo   1.08
guide_region register_block \
  [list $margin $margin [expr {[dict get $outline x0] - $halo}] [expr {[dict get $outline die_height] - $margin}]] \
  {u_csr.* u_reset_dist.u_core_sync.* u_reset_dist.u_reg_sync.* u_aging.*}

# The record queues and the crossbars get no region. The placer keeps them
# in their strips unaided, while fencing them cost up to 600 ps at global
# placement and overflowed the south strip: the response crossbar needs the
# centre channel as well for the lane buffers of the north row.

# ----------------------------------------------------------------------------
# Logic between the registers
# ----------------------------------------------------------------------------

# Synthesis names only the registers after their hierarchy. A gate joins a
# group when every register and slice among its neighbours is in that group,
# so that a unit's logic follows its registers. A gate that also touches a
# register of another unit, a free register or a slice stays free. Nets of
# more than 16 pins (clock, resets, scan enable) are not followed.
set member [dict create]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set member [$inst getName] $group
  }
}
for {set pass 1} {$pass <= 2} {incr pass} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[dict exists $member [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set groups {}
    set foreign 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach neighbour [$net getITerms] {
        set other [$neighbour getInst]
        if {[dict exists $member [$other getName]]} {
          lappend groups [dict get $member [$other getName]]
        } elseif {[[$other getMaster] isSequential] || [[$other getMaster] getType] eq "BLOCK"} {
          set foreign 1
        }
      }
    }
    set groups [lsort -unique $groups]
    if {!$foreign && [llength $groups] == 1} {
      lappend joined $inst [lindex $groups 0]
    }
  }
  foreach {inst group} $joined {
    $group addInst $inst
    dict set member [$inst getName] $group
  }
  puts [format "guides: pass %d added %d gates" $pass [expr {[llength $joined] / 2}]]
}
