# ============================================================================
# macros.tcl   Bank array and descriptor macros
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

# ----------------------------------------------------------------------------
# Instances by query
# ----------------------------------------------------------------------------

# Macros of one cell, keyed by the first index in their hierarchical name
# (g_bank[7]... is bank 7); the keys must run exactly from 0 to count-1.
proc macros_by_index {cell count} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      flow_fail "no index in macro name [$inst getName]"
    }
    dict set found [expr {$index}] $inst
  }
  set keys [lsort -integer [dict keys $found]]
  set expected {}
  for {set i 0} {$i < $count} {incr i} {
    lappend expected $i
  }
  if {$keys ne $expected} {
    flow_fail "$cell instances carry indices {$keys}, expected 0 to [expr {$count - 1}]"
  }
  return $found
}

set banks [macros_by_index RM_IHPSG13_1P_512x64_c2_bm_bist 12]
set descs [macros_by_index RM_IHPSG13_1P_256x48_c2_bm_bist 2]

# ----------------------------------------------------------------------------
# Outline and macro sizes
# ----------------------------------------------------------------------------

proc master_size {cell} {
  set master [[ord::get_db] findMaster $cell]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc grid_round {value} {
  return [expr {round($value * 100.0) / 100.0}]
}

lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] bank_width bank_height
lassign [master_size RM_IHPSG13_1P_256x48_c2_bm_bist] desc_width desc_height
set die  [[block] getDieArea]
set core [[block] getCoreArea]
set die_width  [microns [$die xMax]]
set core_y0    [microns [$core yMin]]
set core_y1    [microns [$core yMax]]
lassign $::env(FUSE_KEEPOUT) keep_x0 keep_y0 keep_x1 keep_y1
set macro_halo 5.0

# ----------------------------------------------------------------------------
# Bank array
# ----------------------------------------------------------------------------

# Three columns of banks with 40 um gaps between them. Of the width left
# over, the east band takes the larger share, because the engines, the
# arbiter and the status logic sit there beside the channel pins; the west
# band holds only the ingress and the page table.
set column_gap  40.0
set west_share  0.38
set free_width  [expr {$die_width - 3 * $bank_width - 2 * $column_gap}]
set west_band   [grid_round [expr {$west_share * $free_width}]]
set bank_columns {}
for {set column 0} {$column < 3} {incr column} {
  lappend bank_columns [grid_round [expr {$west_band + $column * ($bank_width + $column_gap)}]]
}

# Unit u is banks 2u (plane 0) and 2u+1 (plane 1). Units 0 to 2 face each
# other across spine 1 and units 3 to 5 across spine 2, one column each.
# Plane 0 sits above its spine (R0, pins down), plane 1 below it (MX, pins
# up). The array hangs from the north edge, so the south band takes the
# height that the outline adds.
set north_clearance 12.4
set spine_width     120.0
set row_gap         40.0
set row_1 [grid_round [expr {$core_y1 - $north_clearance - $bank_height}]]
set row_2 [grid_round [expr {$row_1 - $spine_width - $bank_height}]]
set row_3 [grid_round [expr {$row_2 - $row_gap - $bank_height}]]
set row_4 [grid_round [expr {$row_3 - $spine_width - $bank_height}]]
set unit_rows [list [list $row_1 R0 $row_2 MX] [list $row_3 R0 $row_4 MX]]

for {set unit 0} {$unit < 6} {incr unit} {
  set x [lindex $bank_columns [expr {$unit % 3}]]
  lassign [lindex $unit_rows [expr {$unit / 3}]] y0 orient0 y1 orient1
  place_macro -macro_name [[dict get $banks [expr {2 * $unit}]] getName] \
    -location [list $x $y0] -orientation $orient0 -exact
  place_macro -macro_name [[dict get $banks [expr {2 * $unit + 1}]] getName] \
    -location [list $x $y1] -orientation $orient1 -exact
}
puts [format "bank columns %s, rows %.2f %.2f %.2f %.2f" $bank_columns $row_1 $row_2 $row_3 $row_4]

# ----------------------------------------------------------------------------
# Descriptor macros
# ----------------------------------------------------------------------------

# Along the south edge east of the keep-out, pins up towards the south band.
# The 75 um gap between them takes the TopMetal1 straps of the first south
# tap clear of their Metal5 straps, which would otherwise carry the tap's
# current sideways.
set desc_gap 75.0
set desc_columns [list [grid_round [expr {$keep_x1 + $macro_halo}]]]
lappend desc_columns [grid_round [expr {[lindex $desc_columns 0] + $desc_width + $desc_gap}]]

for {set half 0} {$half < 2} {incr half} {
  place_macro -macro_name [[dict get $descs $half] getName] \
    -location [list [lindex $desc_columns $half] $core_y0] -orientation MX -exact
}
puts "descriptor columns $desc_columns"

foreach inst [concat [dict values $banks] [dict values $descs]] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows around the macros
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Routing channels
# ----------------------------------------------------------------------------

# The 40 um gaps between banks side by side, and the channel between the two
# unit rows, carry the vertical wires between the south band and the spines.
# Cells placed there crowded the routes at the banks' control pins, which lie
# at each bank's west end, so the channels hold no cells.
set bank_boxes {}
foreach inst [dict values $banks] {
  set box [$inst getBBox]
  lappend bank_boxes [list [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
foreach left $bank_boxes {
  foreach right $bank_boxes {
    lassign $left  lx0 ly0 lx1 ly1
    lassign $right rx0 ry0 rx1 ry1
    if {$ly0 == $ry0 && $rx0 > $lx1 && $rx0 - $lx1 < $column_gap + 1.0} {
      create_blockage -region [list $lx1 $ly0 $rx0 $ly1]
    }
  }
}

set array_west [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]
set array_east [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]]
set lower_top  [tcl::mathfunc::max {*}[lmap box $bank_boxes {
  expr {abs([lindex $box 1] - $row_3) < 0.01 ? [lindex $box 3] : 0}
}]]
set upper_base $row_2
create_blockage -region [list $array_west $lower_top $array_east $upper_base]

check_macros
save_stage 2_macros
