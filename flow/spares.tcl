# ============================================================================
# spares.tcl   Revision cells and spare cell groups
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_1_global

set stage 6_1_spares
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set core [[block] getCoreArea]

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

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------

# The tie-high and tie-low cell of each revision bit stand side by side, one
# bit a row, in a column beside the field's loads. A site of room on each
# side keeps Metal1 free round both outputs for a later metal change.
set revision_pairs 0
foreach field {u_csr.u_revision u_tap.u_revision} {
  set pairs {}
  set x_sum 0.0
  set y_sum 0.0
  set loads 0
  for {set bit 0} {1} {incr bit} {
    set high [[block] findInst "$field.g_bit\[$bit\].u_high.u_cell"]
    set low  [[block] findInst "$field.g_bit\[$bit\].u_low.u_cell"]
    if {$high eq "NULL" || $low eq "NULL"} {
      break
    }
    lappend pairs [list $low $high]
    foreach tie [list $low $high] {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} {
              lassign [[$load getInst] getLocation] x y
              set x_sum [expr {$x_sum + $x}]
              set y_sum [expr {$y_sum + $y}]
              incr loads
            }
          }
        }
      }
    }
  }
  if {[llength $pairs] == 0 || $loads == 0} {
    flow_fail "no revision cells with loads under $field"
  }
  lassign [free_place [microns [expr {$x_sum / $loads}]] [microns [expr {$y_sum / $loads}]] [expr {[llength $pairs] * 3.78 / 2 + 6.0}]] x y
  set x0 [snap [dbu $x] $site_width [$core xMin]]
  set y0 [snap [expr {[dbu $y] - [llength $pairs] / 2 * $row_height}] $row_height [$core yMin]]

  # Rows stop short of the macros' halos, so the column moves to where every
  # one of its rows holds the pair and its two free sites
  set width [expr {[[[lindex $pairs 0 0] getMaster] getWidth] + [[[lindex $pairs 0 1] getMaster] getWidth] + 2 * $site_width}]
  set found 0
  foreach step {0 1 -1 2 -2 4 -4 8 -8 16 -16 32 -32} {
    set x [expr {$x0 + $step * 5 * $site_width}]
    set fits 1
    for {set bit 0} {$bit < [llength $pairs]} {incr bit} {
      if {![row_holds [expr {$x - $site_width}] [expr {$y0 + $bit * $row_height}] $width]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      set x0 $x
      set found 1
      break
    }
  }
  if {!$found} {
    flow_fail "no rows for the revision column of $field near [microns $x0] [microns $y0]"
  }
  foreach pair $pairs {
    lassign $pair low high
    set y [expr {$y0 + [lsearch -exact $pairs $pair] * $row_height}]
    $low setOrient [row_orient $y]
    $high setOrient [row_orient $y]
    $low setLocation $x0 $y
    $high setLocation [expr {$x0 + [[$low getMaster] getWidth]}] $y
    foreach tie [list $low $high] {
      $tie setPlacementStatus PLACED
      set_dont_touch [$tie getName]
    }
    incr revision_pairs
  }
}

# The pairs are held, and the cells under them make room
foreach inst [[block] getInsts] {
  if {[string match *.u_revision.g_bit*.u_low.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_placement_padding -instances [$inst getName] -left 1
  } elseif {[string match *.u_revision.g_bit*.u_high.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_placement_padding -instances [$inst getName] -right 1
  }
}
detailed_placement
puts "revision cells: $revision_pairs pairs"

# ----------------------------------------------------------------------------
# Spare cell groups
# ----------------------------------------------------------------------------

# Every logic cell needs a whole group within the reach. The groups' places
# come from a greedy cover of the logic with Manhattan diamonds of a smaller
# radius, which leaves the rest of the reach to a group's own spread.
set spare_reach  $::env(SPARE_REACH)
set spare_radius $::env(SPARE_RADIUS)
set spare_kinds {
  inv_a  sg13g2_inv_1     inv_b  sg13g2_inv_1
  nand_a sg13g2_nand2_1   nand_b sg13g2_nand2_1
  nor_a  sg13g2_nor2_1    nor_b  sg13g2_nor2_1
  aoi    sg13g2_a21oi_1   mux    sg13g2_mux2_1
  xor    sg13g2_xor2_1    buf    sg13g2_buf_1
  flop_a sg13g2_dfrbpq_1  flop_b sg13g2_dfrbpq_1
}
set tie_fanout 8

# Logic cells, and the pins, whose port and hold buffers come later. A
# pin's place, moved off the macros, is also offered as a group's place,
# since some pins face a narrow strip of rows beside a macro.
set logic_places {}
set pin_places {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend logic_places [list [microns $x] [microns $y]]
}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([microns [expr {([$box xMin] + [$box xMax]) / 2}]], [microns [$core xMin]]), [microns [$core xMax]])}]
  set y [expr {min(max([microns [expr {([$box yMin] + [$box yMax]) / 2}]], [microns [$core yMin]]), [microns [$core yMax]])}]
  lappend logic_places [free_place $x $y]
  lappend pin_places [free_place $x $y]
}
set places_file  [open $flow_dir/spare_cells.txt w]
foreach place $logic_places {
  puts $places_file $place
}
close $places_file
set pins_file [open $flow_dir/spare_pins.txt w]
foreach place $pin_places {
  puts $pins_file $place
}
close $pins_file
set blocked_file [open $flow_dir/spare_blocked.txt w]
foreach box $blocked {
  puts $blocked_file $box
}
close $blocked_file
set core_box [join [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] ,]
set targets {}
foreach line [split [string trim [exec python3 $flow_scripts/../scripts/spare_places.py \
    $flow_dir/spare_cells.txt $flow_dir/spare_blocked.txt $core_box --radius $spare_radius \
    --extra $flow_dir/spare_pins.txt]] \n] {
  lappend targets $line
}
puts "spare groups: [llength $targets] places from the cover"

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

  # Reset pins high, every other input low, the flip-flops' clocks on clk
  set low_pins  {}
  set high_pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK     { $iterm connect [[[block] findBTerm clk] getNet] }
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

# Bounds of a group's cell origins, and the largest Manhattan way from a
# point to any of them
proc group_bounds {cells} {
  set xs [lmap inst $cells {microns [lindex [$inst getLocation] 0]}]
  set ys [lmap inst $cells {microns [lindex [$inst getLocation] 1]}]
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

set groups {}
foreach target $targets {
  lassign $target x y
  lappend groups [make_group [llength $groups] $x $y]
}
legalize_groups

# Cells out of reach get a group of their own, near the first of them. The
# slack covers the moves of later legalization, up to 15 um seen.
set spare_slack 15.0
set bucket_size $spare_reach
for {set round 0} {$round < 4} {incr round} {
  set buckets [dict create]
  foreach group $groups {
    set bounds [group_bounds [lindex $group 0]]
    set key [list [expr {int([lindex $bounds 0] / $bucket_size)}] [expr {int([lindex $bounds 1] / $bucket_size)}]]
    dict lappend buckets $key $bounds
  }
  set uncovered {}
  foreach place $logic_places {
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
          if {[bounds_reach $bounds $x $y] <= $spare_reach - $spare_slack} {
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
  puts "spare groups: [llength $uncovered] cells out of reach, round $round"
  set added {}
  foreach place $uncovered {
    lassign $place x y
    set near 0
    foreach other $added {
      if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $spare_radius} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend added [free_place $x $y]
    }
  }
  foreach place $added {
    lappend groups [make_group [llength $groups] {*}$place]
  }
  legalize_groups
}
if {[llength $uncovered] > 0} {
  flow_fail "[llength $uncovered] logic cells have no spare group within $spare_reach um"
}

# Spares stay where they are, and no repair may take them out or share
# their ties. The flip-flops stay free, since the tree builder stops on a
# held sink.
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
connect_supplies
puts [format "spare groups: %d, %.0f um2" [llength $groups] $spare_area]

check_placement
check_supplies
check_constraints $stage
save_stage $stage
