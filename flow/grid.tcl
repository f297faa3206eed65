# ============================================================================
# grid.tcl   Power grid, macro straps and supply taps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Each top metal carries a pair of 10 um straps every 75 um. That keeps both
# above their 25% density floor, and a strap next to a tap runs at a third of
# the derated current limit. The rail stacks are held to two cuts a layer,
# which carry the few microamperes of a rail and leave Metal2 to Metal5 free
# under the straps.
set rail_width  0.44
set top_width   10.0
set top_pitch   75.0

# A TopMetal1 strap that ends part-way over the end of a row makes a short
# rail stack beside the macro grid's own vias at a macro's halo, and the two
# broke the TopVia1 size and spacing rules. The offset is the one that
# keeps every strap's edges furthest from every row end.
set strap_step [expr {$top_pitch / 2}]
set core_x0    [microns [[[block] getCoreArea] xMin]]
set row_ends {}
foreach row [[block] getRows] {
  lappend row_ends [microns [[$row getBBox] xMin]] [microns [[$row getBBox] xMax]]
}
set phases [lmap edge [lsort -unique -real $row_ends] {expr {fmod($edge - $core_x0, $strap_step)}}]
set tm1_offset 0.0
set tm1_clearance -1.0
for {set step 0} {$step < round(100 * $strap_step)} {incr step} {
  set centre [expr {$step / 100.0}]
  set clearance 1e9
  foreach phase $phases {
    set apart [expr {abs($centre - $phase)}]
    set apart [expr {min($apart, $strap_step - $apart) - $top_width / 2}]
    set clearance [expr {min($clearance, $apart)}]
  }
  if {$clearance > $tm1_clearance} {
    set tm1_offset $centre
    set tm1_clearance $clearance
  }
}
if {$tm1_clearance < 0.5} {
  flow_fail "no TopMetal1 offset keeps the straps 0.5 um from the row ends ([format %.2f $tm1_clearance] um at best)"
}
puts [format "TopMetal1 straps from %.2f um east of the core, %.2f um clear of every row end" \
  $tm1_offset $tm1_clearance]

# The TopMetal2 straps keep 30 to 42 um from the core's north and south
# edges, clear of the supply taps there. The generator fills the core from
# the offset upwards, so the offset sets the gap at both ends.
set tap_clearance 30.0
set core_height [microns [expr {[[[block] getCoreArea] yMax] - [[[block] getCoreArea] yMin]}]]
set tm2_offset  [expr {fmod($core_height - $tap_clearance - $strap_step / 6, $strap_step)}]
while {$tm2_offset < $tap_clearance} {
  set tm2_offset [expr {$tm2_offset + $strap_step}]
}
set tm2_offset  [expr {round(100.0 * $tm2_offset) / 100.0}]
puts "TopMetal2 straps from $tm2_offset um above the core"

define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_width \
  -pitch $top_pitch -offset $tm1_offset -extend_to_boundary
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_width \
  -pitch $top_pitch -offset $tm2_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Metal5 straps cross the Metal4 VDD!, VDDARRAY! and VSS! pins of every macro
# and end at its halo, so the spines keep Metal5 for the read and write buses.
set macro_halo  5.0
set m5_width    6.0
set m5_pitch   24.0
set m5_offset   4.0

# The descriptor macros lie under the south taps, below the first TopMetal2
# strap, so their straps also spread a tap's current to the next TopMetal1
# straps; at 4 um they carried 1.5 times the derated limit there.
set desc_m5_width 8.0

foreach {grid cells width} [list \
    bank_grid RM_IHPSG13_1P_512x64_c2_bm_bist $m5_width \
    desc_grid RM_IHPSG13_1P_256x48_c2_bm_bist $desc_m5_width] {
  define_pdn_grid -name $grid -macro -cells $cells \
    -voltage_domains CORE -halo $macro_halo -grid_over_boundary -starts_with POWER
  add_pdn_stripe -grid $grid -layer Metal5 -width $width \
    -pitch $m5_pitch -offset $m5_offset
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# A tap is a TopMetal2 pad from the die edge over the nearest TopMetal1 strap
# of its net, joined to it by an array of single TopVia2 cuts. It stops short
# of the first TopMetal2 strap, so it touches no other net.
set tap_width   12.0
set tap_length  28.0
set cut_pitch   1.96
set cut_inset   1.0

set tech     [ord::get_db_tech]
set tm1      [$tech findLayer TopMetal1]
set tm2      [$tech findLayer TopMetal2]
set top_via  [$tech findVia TopVia2EWNS]

proc strap_boxes {net layer {width 0}} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
        continue
      }
      if {$width == 0 || [$sbox getDX] == [dbu $width]} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# True where a strap's stretch of x meets a macro, with its halo, within
# 150 um of the tap
proc over_macro {x0 x1 y0 y1} {
  set reach [dbu 150.0]
  set halo  [dbu $::macro_halo]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x0 < [$box xMax] + $halo && [$box xMin] - $halo < $x1
        && $y0 - $reach < [$box yMax] && [$box yMin] < $y1 + $reach} {
      return 1
    }
  }
  return 0
}

proc add_supply_tap {net_name x edge} {
  global tm1 tm2 top_via top_width tap_width tap_length cut_pitch cut_inset
  set net   [[block] findNet $net_name]
  set die   [[block] getDieArea]
  if {$edge eq "north"} {
    set y1 [$die yMax]
    set y0 [expr {$y1 - [dbu $tap_length]}]
  } else {
    set y0 [$die yMin]
    set y1 [expr {$y0 + [dbu $tap_length]}]
  }

  # Nearest full TopMetal1 strap of the net that reaches the tap; the
  # narrower ones that pdngen adds in channels between macros are passed
  # over, and one clear of the macros beside the edge counts 100 um nearer
  set best {}
  foreach box [strap_boxes $net $tm1 $top_width] {
    lassign $box sx0 sy0 sx1 sy1
    if {$sy1 < $y0 || $sy0 > $y1} {
      continue
    }
    set distance [expr {abs(($sx0 + $sx1) / 2 - [dbu $x])}]
    if {![over_macro $sx0 $sx1 $y0 $y1]} {
      set distance [expr {$distance - [dbu 100.0]}]
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $sx0 $sy0 $sx1 $sy1]
    }
  }
  if {$best eq ""} {
    flow_fail "no TopMetal1 strap of $net_name near the $edge edge at x $x"
  }
  lassign $best -> sx0 sy0 sx1 sy1
  set centre [expr {($sx0 + $sx1) / 2}]
  set x0 [expr {$centre - [dbu $tap_width] / 2}]
  set x1 [expr {$centre + [dbu $tap_width] / 2}]

  # Clear of every TopMetal2 shape by its spacing of 2 um
  set space [dbu 2.0]
  foreach other [[block] getNets] {
    if {![$other isSpecial]} {
      continue
    }
    foreach box [strap_boxes $other $tm2] {
      lassign $box ox0 oy0 ox1 oy1
      if {$ox0 < $x1 + $space && $x0 - $space < $ox1 && $oy0 < $y1 + $space && $y0 - $space < $oy1} {
        flow_fail "tap of $net_name at x $x meets TopMetal2 of [$other getName] at [microns $ox0] [microns $oy0] [microns $ox1] [microns $oy1]"
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $tm2 $x0 $y0 $x1 $y1 STRIPE

  # Cuts over the overlap of pad and strap
  set cy0 [expr {max($y0, $sy0) + [dbu $cut_inset]}]
  set cy1 [expr {min($y1, $sy1) - [dbu $cut_inset]}]
  set cx0 [expr {$sx0 + [dbu $cut_inset]}]
  set cx1 [expr {$sx1 - [dbu $cut_inset]}]
  set cuts 0
  for {set cy $cy0} {$cy <= $cy1} {incr cy [dbu $cut_pitch]} {
    for {set cx $cx0} {$cx <= $cx1} {incr cx [dbu $cut_pitch]} {
      odb::dbSBox_create $swire $top_via $cx $cy STRIPE
      incr cuts
    }
  }
  if {$cuts < 10} {
    flow_fail "tap of $net_name at x $x has only $cuts cuts"
  }

  set bterm [[block] findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $tm2 $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  puts [format "tap %-3s %-5s x %8.2f  %2d cuts" $net_name $edge [microns $centre] $cuts]
}

# North taps at a sixth, a half and five sixths of the width. South of the
# array, one tap stands in the gap between the descriptor macros and one
# midway between their east end and the east edge.
set die_width [microns [[[block] getDieArea] xMax]]
set north_taps [lmap share {0.16667 0.5 0.83333} {expr {$share * $die_width}}]
set desc_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    lappend desc_boxes [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
  }
}
set desc_boxes [lsort -real -index 0 $desc_boxes]
if {[llength $desc_boxes] != 2} {
  flow_fail "[llength $desc_boxes] descriptor macros, expected 2"
}
set south_taps [list \
  [expr {([lindex $desc_boxes 0 1] + [lindex $desc_boxes 1 0]) / 2.0}] \
  [expr {([lindex $desc_boxes 1 1] + $die_width) / 2.0}]]

foreach net {VDD VSS} {
  foreach x $north_taps {
    add_supply_tap $net $x north
  }
  foreach x $south_taps {
    add_supply_tap $net $x south
  }
}

check_supplies floorplan
save_stage 5_grid
