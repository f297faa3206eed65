# ============================================================================
# spares.tcl   Revision cells and spare cell groups
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_1_global

set stage 6_1_spares
source $flow_scripts/spare_groups.tcl

# The registers of the groups placed here hang on clk itself, and the tree
# builder takes them as sinks of its ungated leaves
proc spare_clock_net {x y} {
  return [[[block] findBTerm clk] getNet]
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
# radius, which leaves the rest of the reach to a group's own spread. The
# free rows within SPARE_DILATE of the logic count as logic, since the tree
# builder and repair put their buffers there.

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
write_occupancy $flow_dir/spare_occupancy.txt
set targets {}
foreach line [split [string trim [exec python3 $flow_scripts/../scripts/spare_places.py \
    $flow_dir/spare_cells.txt $flow_dir/spare_blocked.txt $core_box --radius $spare_radius \
    --step 10 --dilate $::env(SPARE_DILATE) --extra $flow_dir/spare_pins.txt \
    --occupancy $flow_dir/spare_occupancy.txt]] \n] {
  lappend targets $line
}
puts "spare groups: [llength $targets] places from the cover"

set groups {}
foreach target $targets {
  lassign $target x y
  lappend groups [make_group [llength $groups] $x $y]
}
legalize_groups

# A slack of 10 um covers the moves of the next legalization and of
# repair. Cells that the tree and repair add or move out of reach get
# groups of their own after the tree.
cover_rounds $logic_places 10.0
set spare_area [fix_groups $groups]
connect_supplies
puts [format "spare groups: %d, %.0f um2" [llength $groups] $spare_area]

check_placement
check_supplies
check_constraints $stage
save_stage $stage
