# ============================================================================
# decap.tcl   Decap cells in the rows' filler sites
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 9_final 1

set stage 10_0_decap

# The kit's global Activ density minimum (35%) is not met with the rows
# filled by sg13g2_fill_8, whose Activ covers 28.8% of its outline and
# whose GatPoly leaves no place for Activ fill. sg13g2_decap_4 covers 40.8%.
# The filler cells are taken out and their sites filled again, with decap
# cells wherever four sites are free and fill cells in what is left, except
# in the south-west density window (below). No other cell moves, and no
# signal wire changes: signal routing starts on Metal2, and the decap
# cells' Metal1 lies inside their outlines.
set spacers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 sg13g2_decap_8 sg13g2_decap_4}
set refill  {sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Every cell other than a filler, with its place, before and after
proc placed_cells {spacers} {
  set cells {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $spacers} {
      dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

proc spacer_sites {spacers} {
  set counts {}
  set area 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $spacers} {
      dict incr counts [$master getName]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [list $counts [expr {$area / pow([[block] getDbUnitsPerMicron], 2)}]]
}

set before [placed_cells $spacers]
lassign [spacer_sites $spacers] start_counts start_area
puts "start fillers: $start_counts, [format %.0f $start_area] um2"
if {[dict size $start_counts] == 0} {
  flow_fail "the start layout holds no filler cells"
}
foreach master [dict keys $start_counts] {
  if {[string match sg13g2_decap_* $master]} {
    flow_fail "the start layout already holds $master cells"
  }
}

remove_fillers
lassign [spacer_sites $spacers] left_counts left_area
if {[dict size $left_counts] > 0} {
  flow_fail "filler cells left after their removal: $left_counts"
}

filler_placement $refill -prefix FILL_

# The south-west density window, which the keep-out takes 55% of, keeps
# fill cells: its Activ stays under the kit's minimum whatever its rows
# hold, and its Metal1 reaches the minimum only with fill between the
# rails, where a decap cell has its own Metal1 (20.95% with decap cells
# against 25%). A decap cell there becomes a fill cell of its width.
lassign $::env(DECAP_KEEP_FILL) x0 y0 x1 y1
set fill_4 [[ord::get_db] findMaster sg13g2_fill_4]
set kept 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_decap_4"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [dbu $x1] && [$box xMax] > [dbu $x0] &&
      [$box yMin] < [dbu $y1] && [$box yMax] > [dbu $y0]} {
    $inst swapMaster $fill_4
    incr kept
  }
}
puts "fill cells kept in ($x0 $y0 $x1 $y1): $kept decap sites"
if {$kept == 0} {
  flow_fail "no filler site in ($x0 $y0 $x1 $y1), which should keep fill cells"
}
connect_supplies

lassign [spacer_sites $spacers] end_counts end_area
puts "end fillers: $end_counts, [format %.0f $end_area] um2"
if {abs($end_area - $start_area) > 0.01} {
  flow_fail [format "the filler sites changed from %.2f to %.2f um2" $start_area $end_area]
}
if {![dict exists $end_counts sg13g2_decap_4]} {
  flow_fail "no decap cell placed"
}

set after [placed_cells $spacers]
if {[dict size $after] != [dict size $before]} {
  flow_fail "[dict size $before] cells before and [dict size $after] after"
}
dict for {name place} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $place} {
    flow_fail "$name changed: $place before, [expr {[dict exists $after $name] ? [dict get $after $name] : {gone}}] after"
  }
}
puts "cells other than fillers: [dict size $after], none moved, resized or removed"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement
check_macros
check_supplies

detailed_route -check_only -output_drc $report_dir/$stage.drc_check.rpt
set stream [open $report_dir/$stage.drc_check.rpt]
set drc [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "router check: $drc violations"
if {$drc > 0} {
  save_stage ${stage}_rejected
  flow_fail "$drc violations in the router's check of the layout with decap cells"
}

save_stage $stage
