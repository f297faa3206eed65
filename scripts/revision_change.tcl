# ============================================================================
# revision_change.tcl   Metal-only change of the revision fields
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set out_dir $::env(REVISION_DIR)
file mkdir $out_dir

# Each move takes the net from the first tie output to the second, and the
# second's open net, if it has one, to the first. Bit 1 of the ID register
# (0x01 to 0x03) and bit 1 of the IDCODE version (0x1 to 0x3).
# REVISION_MOVES gives another list in the same form.
set moves {
  {u_csr.u_revision.g_bit[1].u_low.u_cell  L_LO  u_csr.u_revision.g_bit[1].u_high.u_cell  L_HI}
  {u_tap.u_revision.g_bit[1].u_low.u_cell  L_LO  u_tap.u_revision.g_bit[1].u_high.u_cell  L_HI}
}
if {[info exists ::env(REVISION_MOVES)]} {
  set moves $::env(REVISION_MOVES)
}

proc eco_fail {message} {
  puts "FAIL: $message"
  puts "revision_change FAIL"
  exit 1
}

set report_dir $out_dir/reports
file mkdir $report_dir

read_libraries
read_db $flow_dir/10_1_fill.odb
set_wire_values
set_trunk_layers

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

proc cell_places {} {
  set cells {}
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

# The router's own count leaves out faults against fill, cells and the
# supply pads, so the full rule check of the start layout is kept, and the
# changed layout may add nothing to it
proc rule_faults {report} {
  drt::check_drc -output_file $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set faults {}
  foreach item [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    lappend faults [string trim $item]
  }
  return $faults
}

set cells_before [cell_places]
set fills_before [llength [[block] getFills]]
set faults_before [rule_faults $report_dir/revision_start.check_drc.rpt]

# ----------------------------------------------------------------------------
# Tie pins and nets
# ----------------------------------------------------------------------------

proc tie_pin {cell_name pin_name} {
  set inst [[block] findInst $cell_name]
  if {$inst eq "NULL"} {
    eco_fail "cell $cell_name is not in the layout"
  }
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
    eco_fail "cell $cell_name is a $master, not a tie cell"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    eco_fail "cell $cell_name ($master) has no pin $pin_name"
  }
  return $iterm
}

set changes {}
foreach move $moves {
  lassign $move from_cell from_pin to_cell to_pin
  set from_iterm [tie_pin $from_cell $from_pin]
  set to_iterm   [tie_pin $to_cell $to_pin]
  if {[[$from_iterm getInst] getMaster] eq [[$to_iterm getInst] getMaster]} {
    eco_fail "$from_cell and $to_cell are both [[[$to_iterm getInst] getMaster] getName], so the bit would keep its value"
  }
  set net [$from_iterm getNet]
  if {$net eq "NULL"} {
    eco_fail "$from_cell/$from_pin drives no net"
  }
  if {[llength [$net getITerms]] < 2} {
    eco_fail "net [$net getName] on $from_cell/$from_pin has no load"
  }
  set open_net [$to_iterm getNet]
  if {$open_net ne "NULL" && [llength [$open_net getITerms]] > 1} {
    eco_fail "$to_cell/$to_pin is not open: net [$open_net getName] has loads"
  }
  lappend changes [list $from_iterm $to_iterm $net $open_net]
}

# ----------------------------------------------------------------------------
# Fill at the new tie pins
# ----------------------------------------------------------------------------

# A metal change takes the metal fill out where its new wires go, and the
# fill is made again round them. The fill of the second 1.4 layout put a
# Metal2 shape right over a revision tie-high, whose output then had no
# access point, so the fill shapes on the signal layers within 3 um of each
# newly used tie cell are taken out before the routing.
set fill_reach [dbu 3.0]
set fill_layers {}
foreach name [split $::env(SIGNAL_LAYERS) -] {
  lappend fill_layers $name
}
set first_level [[[[ord::get_db] getTech] findLayer [lindex $fill_layers 0]] getRoutingLevel]
set last_level  [[[[ord::get_db] getTech] findLayer [lindex $fill_layers end]] getRoutingLevel]
set boxes {}
foreach change $changes {
  set box [[[lindex $change 1] getInst] getBBox]
  lappend boxes [list [expr {[$box xMin] - $fill_reach}] [expr {[$box yMin] - $fill_reach}] \
                      [expr {[$box xMax] + $fill_reach}] [expr {[$box yMax] + $fill_reach}]]
}
set fills_removed 0
foreach fill [[block] getFills] {
  set level [[$fill getTechLayer] getRoutingLevel]
  if {$level < $first_level || $level > $last_level} {
    continue
  }
  set rect [$fill getRect]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
      odb::dbFill_destroy $fill
      incr fills_removed
      break
    }
  }
}
puts "fill: $fills_removed shapes on [join $fill_layers { to }] within 3 um of the new tie pins taken out"
set fills_before [expr {$fills_before - $fills_removed}]

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------

global_route -start_incremental

set changed_nets {}
foreach change $changes {
  lassign $change from_iterm to_iterm net open_net
  set from_name "[[$from_iterm getInst] getName]/[[$from_iterm getMTerm] getName]"
  set to_name   "[[$to_iterm getInst] getName]/[[$to_iterm getMTerm] getName]"

  # The tie cells are kept from repair by dont_touch, which also bars a
  # reconnection, so it is lifted for the move and set again
  set touched {}
  foreach object [list [$from_iterm getInst] [$to_iterm getInst] $net $open_net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend touched $object
    }
  }

  $from_iterm disconnect
  if {$open_net ne "NULL"} {
    $to_iterm disconnect
    $from_iterm connect $open_net
    lappend changed_nets $open_net
  }
  $to_iterm connect $net
  lappend changed_nets $net
  foreach object $touched {
    $object setDoNotTouch 1
  }
  puts "moved net [$net getName] from $from_name to $to_name"
}

foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc           $report_dir/revision_change.drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer    $::env(TOP_SIGNAL_LAYER) \
  -droute_time_limit    1800

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set moved 0
set cells_after [cell_places]
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts "FAIL: cell $name was removed"
    incr moved
  } elseif {[dict get $cells_after $name] ne $place} {
    puts "FAIL: cell $name changed from $place to [dict get $cells_after $name]"
    incr moved
  }
}
foreach name [dict keys $cells_after] {
  if {![dict exists $cells_before $name]} {
    puts "FAIL: cell $name was added"
    incr moved
  }
}
if {$moved > 0} {
  eco_fail "$moved cells added, removed, moved or changed"
}
puts "cells: [dict size $cells_after], none added, removed, moved or changed"

set fills_after [llength [[block] getFills]]
if {$fills_after != $fills_before} {
  eco_fail "fill shapes changed from $fills_before to $fills_after"
}

foreach change $changes {
  lassign $change from_iterm to_iterm net
  if {[$to_iterm getNet] ne $net || [$net getWire] eq "NULL"} {
    eco_fail "net [$net getName] is not routed to its new tie"
  }
}

set wiring [check_wiring]
if {$wiring > 0} {
  eco_fail "$wiring wiring faults"
}

set antennas [check_antennas -report_file $report_dir/revision_change.antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  eco_fail "$antennas antenna violations"
}

# The router's check covers the whole layout, not only the nets that were
# routed again
detailed_route -check_only -output_drc $report_dir/revision_change.drc_check.rpt
set stream [open $report_dir/revision_change.drc_check.rpt]
set drc [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "router check: $drc violations"
if {$drc > 0} {
  eco_fail "$drc violations in the router's check of the changed layout"
}

set new_faults 0
foreach fault [rule_faults $report_dir/revision_change.check_drc.rpt] {
  if {$fault ni $faults_before} {
    puts "FAIL: new rule fault: [string map {\n { } \t {}} $fault]"
    incr new_faults
  }
}
puts "rule check: [llength $faults_before] faults in the start layout, $new_faults new"
if {$new_faults > 0} {
  eco_fail "$new_faults rule faults that the start layout does not have"
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

write_verilog $out_dir/final.v
write_def     $out_dir/final.def
write_db      $out_dir/final.odb
puts "revision_change PASS"
