# ============================================================================
# spare_topup.tcl   Spare groups for cells that the tree and repair added
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 7_cts 1

set stage 7_2_spares
source $flow_scripts/spare_groups.tcl

# ----------------------------------------------------------------------------
# Groups in place
# ----------------------------------------------------------------------------

set members [dict create]
foreach inst [[block] getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] - index]} {
    dict lappend members $index $inst
  }
}
set groups {}
foreach index [lsort [dict keys $members]] {
  lappend groups [list [dict get $members $index] {}]
}
set placed_groups [llength $groups]
if {$placed_groups == 0} {
  flow_fail "no spare groups in the layout"
}

# ----------------------------------------------------------------------------
# Clocks of new spare registers
# ----------------------------------------------------------------------------

# The tree is built, so a new group's registers join the nearest ungated
# leaf of clk that has room under the fanout limit
proc ungated {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [[block] getInsts] {
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set leaf 0
    }
    if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf && [ungated $net]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $net [microns $x] [microns $y]]
  }
}
puts "spare top-up: [llength $leaves] ungated leaves of clk"

proc spare_clock_net {x y} {
  set best {}
  foreach leaf $::leaves {
    lassign $leaf net leaf_x leaf_y
    if {[llength [$net getITerms]] > 7} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    flow_fail "no ungated leaf of clk has room for a spare register"
  }
  lappend ::spare_leaves [lindex $best 1]
  return [lindex $best 1]
}
set spare_leaves {}

# ----------------------------------------------------------------------------
# Cells moved into reach
# ----------------------------------------------------------------------------

# The placement after the groups moves logic, and the repairs of placement
# and of the tree put buffers beside long nets and ports, a few of them
# beyond the cover's reach; on the layout of commit d9d992e the top-up gave
# 8 groups, 1,727 um2, to 23 such cells. With SPARE_MOVE over 0, a cell
# that drives no clock net and lies up to SPARE_MOVE um beyond the cover's
# reach moves toward its nearest group until it is move_margin inside, a
# register up to sink_limit only, since its clock wire grows by the move;
# the global routing's repair then times the new places. Cells that drive a
# clock net keep their places, and what is left gets groups of its own
# below. The step is off (SPARE_MOVE = 0): on that layout it left one
# top-up group in place of eight (2.81% of the logic), but the repairs
# after it added 3,057 um2 more than before, so the routed cells came to
# 814,399 um2 against 812,853 (runs.csv, row spare_move).
set cover_slack 10.0
set move_margin 6.0
set move_limit  $::env(SPARE_MOVE)
set sink_limit  [expr {min(12.0, $move_limit)}]
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc clocked {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set all_bounds [lmap group $groups {group_bounds [lindex $group 0]}]
set target [expr {$spare_reach - $cover_slack - $move_margin}]
set moved 0
set kept_clock 0
set kept_far 0
set farthest 0.0
set movable {}
if {$move_limit > 0} {
  set movable [[block] getInsts]
}
foreach inst $movable {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]
      || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach bounds $all_bounds {
    set reach [bounds_reach $bounds [microns $x] [microns $y]]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $bounds]
    }
  }
  lassign $best reach bounds
  if {$reach <= $spare_reach - $cover_slack} {
    continue
  }
  if {[drives_clock $inst]} {
    incr kept_clock
    continue
  }
  set limit [expr {[clocked $inst] ? $sink_limit : $move_limit}]
  if {$reach - $target > $limit} {
    incr kept_far
    continue
  }
  lassign $bounds x0 y0 x1 y1
  set cx [dbu [expr {($x0 + $x1) / 2.0}]]
  set cy [dbu [expr {($y0 + $y1) / 2.0}]]
  set way [expr {abs($cx - $x) + abs($cy - $y)}]
  set share [expr {min(1.0, [dbu [expr {$reach - $target}]] / double(max(1, $way)))}]
  $inst setLocation [expr {round($x + $share * ($cx - $x))}] [expr {round($y + $share * ($cy - $y))}]
  set farthest [expr {max($farthest, $reach)}]
  incr moved
}
if {$moved > 0} {
  detailed_placement
}
puts [format "spare top-up: %d cells moved into reach (farthest from %.1f um), %d clock drivers and %d farther cells left to the cover" \
        $moved $farthest $kept_clock $kept_far]

# ----------------------------------------------------------------------------
# Cover of the cells that the tree and repair added
# ----------------------------------------------------------------------------

# The tree builder puts buffers where no logic stood, and repair adds port
# and hold buffers at the pins. The slack leaves room for the hold buffers
# of the routing stages.
set logic_places {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend logic_places [list [microns $x] [microns $y]]
}
cover_rounds $logic_places $cover_slack
set added [lrange $groups $placed_groups end]
set spare_area [fix_groups $added]

# The tree's sizing has already taken the leaves down to what their own
# loads need, often 1x, so a leaf that takes spare registers up to 200 um
# away is brought to 4x at least: a 1x leaf left two spare clock pins at
# 158 ps of slew at typical, over the limit of 150 ps (clean clone of
# commit b87fc4d)
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set resized 0
foreach net [lsort -unique $spare_leaves] {
  set driver [[$net getFirstOutput] getInst]
  if {[lsearch -exact {sg13g2_buf_1 sg13g2_buf_2} [[$driver getMaster] getName]] >= 0} {
    $driver swapMaster $leaf_master
    incr resized
  }
}
puts "spare top-up: [llength [lsort -unique $spare_leaves]] leaves take spare registers, $resized of them brought to 4x"
detailed_placement
connect_supplies
puts [format "spare top-up: %d groups added, %.0f um2" [llength $added] $spare_area]

check_placement
check_supplies
check_constraints $stage

estimate_parasitics -placement
report_stage_timing $stage
save_stage $stage
