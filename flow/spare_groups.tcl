# ============================================================================
# spare_groups.tcl   Placing and holding spare cell groups
# ============================================================================

set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set core [[block] getCoreArea]
set spare_reach  $::env(SPARE_REACH)
set spare_radius $::env(SPARE_RADIUS)

# Every cell placed so far keeps its place while new cells are legalized,
# and gets its own status back afterwards
proc hold_placed {} {
  set ::held {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend ::held $inst
    }
  }
}

proc release_placed {} {
  foreach inst $::held {
    $inst setPlacementStatus PLACED
  }
}

proc row_orient {y} {
  foreach row [[block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  flow_fail "no row at y = [microns $y] um"
}

# A row that holds x to x + width at height y
proc row_holds {x y width} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      return 1
    }
  }
  return 0
}

proc snap {value step origin} {
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# Macros and the keep-out, which no new cell may take
set blocked {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
lassign $::env(FUSE_KEEPOUT) kx0 ky0 kx1 ky1
lappend blocked [list $kx0 $ky0 $kx1 $ky1]

# The edge rows in front of each clock pin, where the tree stage puts the
# root buffer and the test clock mux. A spare group there pushed the clk
# root three rows in, and the pin's bar, which the frozen pins hold, grew
# from 10.41 to 22.16 um.
set die [[block] getDieArea]
foreach port $::clock_ports {
  set pin [lindex [[lindex [[[block] findBTerm $port] getBPins] 0] getBoxes] 0]
  set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  if {[$pin yMax] >= [$die yMax]} {
    set y0 [microns [expr {[$core yMax] - 2 * $row_height}]]
    set y1 [microns [$core yMax]]
  } else {
    set y0 [microns [$core yMin]]
    set y1 [microns [expr {[$core yMin] + 2 * $row_height}]]
  }
  lappend blocked [list [expr {$pin_x - 16.0}] $y0 [expr {$pin_x + 16.0}] $y1]
}

# Moves a point out of any macro or keep-out, to the nearest edge with a
# margin of a group's spread
proc free_place {x y {margin 12.0}} {
  global blocked
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      set moves [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                      [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]]
      set best [lindex [lsort -real -index 0 [lmap move $moves {
        list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move
      }]] 0]
      return [free_place [lindex $best 1] [lindex $best 2] $margin]
    }
  }
  return [list $x $y]
}

set spare_kinds {
  inv_a  sg13g2_inv_1     inv_b  sg13g2_inv_1
  nand_a sg13g2_nand2_1   nand_b sg13g2_nand2_1
  nor_a  sg13g2_nor2_1    nor_b  sg13g2_nor2_1
  aoi    sg13g2_a21oi_1   mux    sg13g2_mux2_1
  xor    sg13g2_xor2_1    buf    sg13g2_buf_1
  flop_a sg13g2_dfrbpq_1  flop_b sg13g2_dfrbpq_1
}
set tie_fanout 8

# A group: its twelve cells in two rows round the target, and shared ties
proc make_group {index x y} {
  global spare_kinds tie_fanout site_width row_height core
  set prefix [format spare_%03d $index]
  set cells {}
  set row_x [list [dbu [expr {$x - 14.0}]] [dbu [expr {$x - 14.0}]]]
  set row   0
  foreach {kind master_name} $spare_kinds {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [block] $master ${prefix}_$kind]
    set cell_x [snap [lindex $row_x $row] $site_width [$core xMin]]
    set cell_y [snap [expr {[dbu $y] + $row * $row_height}] $row_height [$core yMin]]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    lset row_x $row [expr {[lindex $row_x $row] + [$master getWidth]}]
    set row [expr {1 - $row}]
    lappend cells $inst
  }

  # Reset pins high, every other input low, the flip-flops' clocks on an
  # ungated net of clk
  set low_pins  {}
  set high_pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK     { $iterm connect [spare_clock_net $x $y] }
        RESET_B { lappend high_pins $iterm }
        default { lappend low_pins $iterm }
      }
    }
  }
  set ties {}
  foreach {pins kind master_name output} [list $high_pins high sg13g2_tiehi L_HI $low_pins low sg13g2_tielo L_LO] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set number [expr {$first / $tie_fanout}]
      set name [expr {$kind eq "high" ? "${prefix}_tie_high" : "${prefix}_tie_low_$number"}]
      set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
      set net [odb::dbNet_create [block] [string map {tie_ ""} $name]]
      [$tie findITerm $output] connect $net
      foreach pin [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $pin connect $net
      }
      $tie setLocation [snap [lindex $row_x 0] $site_width [$core xMin]] \
        [snap [dbu $y] $row_height [$core yMin]]
      $tie setPlacementStatus PLACED
      lset row_x 0 [expr {[lindex $row_x 0] + [[$tie getMaster] getWidth]}]
      lappend cells $tie
      lappend ties $tie $net
    }
  }
  return [list $cells $ties]
}

# Bounds of the origins of a group's spare cells, its ties left out, and
# the largest Manhattan way from a point to any of them
proc group_bounds {cells} {
  set spares [lmap inst $cells {
    if {[string match *_tie_* [$inst getName]]} continue
    set inst
  }]
  set xs [lmap inst $spares {microns [lindex [$inst getLocation] 0]}]
  set ys [lmap inst $spares {microns [lindex [$inst getLocation] 1]}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc bounds_reach {bounds x y} {
  lassign $bounds x0 y0 x1 y1
  return [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
}

# Places the groups made since the last call, with every other cell held
proc legalize_groups {} {
  hold_placed
  detailed_placement
  release_placed
}

# Cell area in 10 um bins, each bin's share a line, so that a place has
# room for its group
proc write_occupancy {path} {
  set bin [dbu 10.0]
  set shares [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
    dict incr shares $key [expr {[$box getDX] * [$box getDY] / 1000}]
  }
  set stream [open $path w]
  dict for {key area} $shares {
    puts $stream [format "%d %d %.3f" [expr {[lindex $key 0] * 10}] [expr {[lindex $key 1] * 10}] \
      [expr {$area * 1000.0 / double($bin) / $bin}]]
  }
  close $stream
}

# Places of groups that cover the given places, by the greedy cover of
# scripts/spare_places.py at the cover radius, with free places on a 10 um
# grid as candidates
proc cover_places {places radius} {
  global blocked core flow_dir flow_scripts
  set stream [open $flow_dir/spare_round_cells.txt w]
  foreach place $places {
    puts $stream $place
  }
  close $stream
  set stream [open $flow_dir/spare_round_blocked.txt w]
  foreach box $blocked {
    puts $stream $box
  }
  close $stream
  write_occupancy $flow_dir/spare_round_occupancy.txt
  set core_box [join [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] ,]
  if {[catch {exec python3 $flow_scripts/../scripts/spare_places.py $flow_dir/spare_round_cells.txt \
                 $flow_dir/spare_round_blocked.txt $core_box --radius $radius --step 10 \
                 --occupancy $flow_dir/spare_round_occupancy.txt} output]} {
    flow_fail "spare cover of [llength $places] places: $output"
  }
  set targets {}
  foreach line [split [string trim $output] \n] {
    lappend targets $line
  }
  return $targets
}

# Logic cells out of reach get groups of their own, by a cover of them, in
# up to four rounds; the slack leaves room for later moves. A place whose
# group the legalizer scattered over more than 60 by 20 um is blocked for
# the later rounds, which cover at a radius 20 um smaller, since a cover at
# the same radius picks the same crowded place again.
proc cover_rounds {places slack} {
  global groups spare_reach spare_radius blocked
  set radius $spare_radius
  set bucket_size $spare_reach
  set uncovered {}
  for {set round 0} {$round < 4} {incr round} {
    set buckets [dict create]
    foreach group $groups {
      set bounds [group_bounds [lindex $group 0]]
      set key [list [expr {int([lindex $bounds 0] / $bucket_size)}] [expr {int([lindex $bounds 1] / $bucket_size)}]]
      dict lappend buckets $key $bounds
    }
    set uncovered {}
    foreach place $places {
      lassign $place x y
      set column [expr {int($x / $bucket_size)}]
      set row    [expr {int($y / $bucket_size)}]
      set covered 0
      foreach dx {0 -1 1} {
        foreach dy {0 -1 1} {
          set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
          if {![dict exists $buckets $key]} {
            continue
          }
          foreach bounds [dict get $buckets $key] {
            if {[bounds_reach $bounds $x $y] <= $spare_reach - $slack} {
              set covered 1
              break
            }
          }
          if {$covered} break
        }
        if {$covered} break
      }
      if {!$covered} {
        lappend uncovered $place
      }
    }
    if {[llength $uncovered] == 0} {
      break
    }
    set added [cover_places $uncovered $radius]
    puts "spare groups: [llength $uncovered] cells out of reach, round $round, [llength $added] groups added at a radius of $radius um"
    set first [llength $groups]
    foreach place $added {
      lappend groups [make_group [llength $groups] {*}$place]
    }
    legalize_groups
    set scattered 0
    foreach place $added group [lrange $groups $first end] {
      set bounds [group_bounds [lindex $group 0]]
      puts "spare groups: place ([join $place {, }]) holds the group within ([join $bounds {, }])"
      lassign $bounds gx0 gy0 gx1 gy1
      if {$gx1 - $gx0 > 60.0 || $gy1 - $gy0 > 20.0} {
        lassign $place px py
        lappend blocked [list [expr {$px - 15.0}] [expr {$py - 15.0}] [expr {$px + 15.0}] [expr {$py + 15.0}]]
        incr scattered
      }
    }
    if {$scattered > 0} {
      set radius [expr {$radius - 20.0}]
    }
  }
  foreach place $uncovered {
    puts "spare groups: out of reach at ([join $place {, }])"
  }
  if {[llength $uncovered] > 0} {
    flow_fail "[llength $uncovered] logic cells have no spare group within $spare_reach um"
  }
}

# Spares stay where they are, and no repair may take them out or share
# their ties. The flip-flops stay free, since the tree builder stops on a
# held sink. Returns the groups' area in um2.
proc fix_groups {groups} {
  set spare_area 0.0
  foreach group $groups {
    lassign $group cells ties
    foreach inst $cells {
      $inst setPlacementStatus FIRM
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {![string match *flop* [$inst getName]]} {
        set_dont_touch [$inst getName]
      }
    }
    foreach {tie net} $ties {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  return $spare_area
}
