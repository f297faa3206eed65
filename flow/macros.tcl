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
# Bank array
# ----------------------------------------------------------------------------

# Unit u is banks 2u (plane 0) and 2u+1 (plane 1). Units 0 to 2 face each
# other across spine 1 and units 3 to 5 across spine 2, one column each.
# Plane 0 sits above its spine (R0, pins down), plane 1 below it (MX, pins up).
set bank_columns {200.0 1024.5 1849.0}
set unit_rows {
  {1678.7 R0  1367.3 MX}
  {1136.0 R0   824.6 MX}
}

for {set unit 0} {$unit < 6} {incr unit} {
  set x [lindex $bank_columns [expr {$unit % 3}]]
  lassign [lindex $unit_rows [expr {$unit / 3}]] y0 orient0 y1 orient1
  place_macro -macro_name [[dict get $banks [expr {2 * $unit}]] getName] \
    -location [list $x $y0] -orientation $orient0 -exact
  place_macro -macro_name [[dict get $banks [expr {2 * $unit + 1}]] getName] \
    -location [list $x $y1] -orientation $orient1 -exact
}

# ----------------------------------------------------------------------------
# Descriptor macros
# ----------------------------------------------------------------------------

# Along the south edge east of the keep-out, pins up towards the south band.
# The 75 um gap between them takes the TopMetal1 straps of both south taps
# near x 1250 clear of their Metal5 straps, which would otherwise carry a
# tap's current sideways.
set desc_columns {581.0 1252.48}
set desc_y       7.56

for {set half 0} {$half < 2} {incr half} {
  place_macro -macro_name [[dict get $descs $half] getName] \
    -location [list [lindex $desc_columns $half] $desc_y] -orientation MX -exact
}

foreach inst [concat [dict values $banks] [dict values $descs]] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows around the macros
# ----------------------------------------------------------------------------

set macro_halo 5.0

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
    if {$ly0 == $ry0 && $rx0 > $lx1 && $rx0 - $lx1 < 50.0} {
      create_blockage -region [list $lx1 $ly0 $rx0 $ly1]
    }
  }
}

set array_west [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]
set array_east [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]]
set lower_top  [tcl::mathfunc::max {*}[lmap box $bank_boxes {
  expr {[lindex $box 1] == [lindex $unit_rows 1 0] ? [lindex $box 3] : 0}
}]]
set upper_base [lindex $unit_rows 0 2]
create_blockage -region [list $array_west $lower_top $array_east $upper_base]

check_macros
save_stage 2_macros
