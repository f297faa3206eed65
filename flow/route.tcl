# ============================================================================
# route.tcl   Detailed routing and routed repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 8_1_global 1

set stage 8_route
set_trunk_layers

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc           $report_dir/$stage.drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer    $::env(TOP_SIGNAL_LAYER) \
  -droute_time_limit    5400

# Extracted wires differ from the global route's estimate, mostly in hold.
# The rules are the slow-corner copy that the wire model writes, and the
# extraction here follows sign-off's to 5 ps. Hold is padded to 0.03 ns:
# the fill's estimated cost on hold was 9 to 18 ps on the layouts of
# releases 1.3 and 1.4, and the target asks +0.010 ns after it. At 0.05
# repair padded hundreds of ends that met. Setup is padded to 0.20 ns, the
# target's +0.15 ns and the fill's estimated cost of up to 0.05 ns, since
# with no margin the repair stops at any positive slack.
set setup_margin 0.20
set hold_margin  0.03

source tools/route_repair.tcl
routed_repair $setup_margin $hold_margin $extraction_rules
connect_supplies

# ----------------------------------------------------------------------------
# Trunk pin access and spare reach
# ----------------------------------------------------------------------------

# The router reaches a trunk's pin at the default width, and where the
# doubled wire cannot stand right over the pin that piece grows: on the
# layout of commit ec1a0e0 three such pieces were 1.05 to 1.48 um long on
# Metal3, over the clock check's 1.0 um (at a ``clk`` trunk buffer's output
# and on the ``pclk`` and ``tck`` leaves' nets). The cell whose pin such a
# piece reaches moves from its first place by 3 and 6 sites, one row and
# 10 sites, each way in turn, its neighbours within 15 um may move as the legalizer needs,
# and the trunk and the nets of every moved cell are routed again. The
# repair of global routing also puts buffers where the spare groups placed
# after the tree did not reach: one on that layout lay 205.1 um from its
# nearest complete group, over the 200 um of the specification. Such a cell
# moves toward that group until it is 6 um inside the reach. Up to eight
# rounds; what is left is reported, and the own checks judge it.
source [file join [file dirname [info script]] spare_groups.tcl]
set access_limit 1.0
# Moves in sites and rows
set access_steps {{3 0} {-3 0} {6 0} {-6 0} {0 1} {0 -1} {10 0} {-10 0}}
set reach_margin 6.0

proc trunk_piece_kept {net layer_name shape} {
  if {[lsearch -exact {Metal4 Metal5} $layer_name] < 0} {
    return 0
  }
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
  if {$width >= 2 * [$layer getWidth]} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name
            && [$box xMin] <= [$shape xMin] && [$shape xMax] <= [$box xMax]
            && [$box yMin] <= [$shape yMin] && [$shape yMax] <= [$box yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Off-rule pieces of the trunks over the limit: {net length box}
proc access_pieces {} {
  set pieces {}
  foreach port $::clock_ports {
    foreach net [trunk_nets $port] {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set paths [odb::dbWirePathItr]
      set path  [odb::dbWirePath]
      set piece [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
          set shape [$piece cget -shape]
          if {[$shape isVia]} {
            continue
          }
          set layer_name [[$piece cget -layer] getName]
          set length [microns [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]]
          if {$length > $::access_limit && ![trunk_piece_kept $net $layer_name $shape]} {
            lappend pieces [list $net $length [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
          }
        }
      }
    }
  }
  return $pieces
}

# The cell of the net's pin nearest to a box
proc nearest_pin_cell {net box} {
  lassign $box x0 y0 x1 y1
  set best {}
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set dx [expr {max(0, max([$pin xMin] - $x1, $x0 - [$pin xMax]))}]
    set dy [expr {max(0, max([$pin yMin] - $y1, $y0 - [$pin yMax]))}]
    if {$best eq "" || $dx + $dy < [lindex $best 0]} {
      set best [list [expr {$dx + $dy}] [$iterm getInst]]
    }
  }
  return [lindex $best 1]
}

# Logic cells out of reach of every complete spare group: {inst reach bounds}
proc out_of_reach {} {
  set members [dict create]
  foreach inst [[block] getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      dict lappend members $group $inst
    }
  }
  set all_bounds {}
  dict for {group cells} $members {
    lappend all_bounds [group_bounds $cells]
  }
  set far {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]
        || [regexp {^sg13g2_(fill_|decap_|antennanp$)} [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set best {}
    foreach bounds $all_bounds {
      set reach [bounds_reach $bounds $x $y]
      if {$best eq "" || $reach < [lindex $best 0]} {
        set best [list $reach $bounds]
      }
    }
    if {[lindex $best 0] > $::spare_reach - 1.0} {
      lappend far [list $inst {*}$best]
    }
  }
  return $far
}

set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
for {set round 0} {$round < [llength $access_steps]} {incr round} {
  set pieces [access_pieces]
  set far [out_of_reach]
  foreach piece $pieces {
    lassign $piece net length box
    puts [format "trunk access: %s has %.2f um off the rule near (%.2f, %.2f), round %d" \
      [$net getName] $length [microns [lindex $box 0]] [microns [lindex $box 1]] $round]
  }
  foreach entry $far {
    lassign $entry inst reach
    puts [format "spare reach: %s at %.1f um from its nearest group, round %d" [$inst getName] $reach $round]
  }
  if {[llength $pieces] == 0 && [llength $far] == 0} {
    break
  }
  remove_fillers
  set moved {}
  lassign [lindex $access_steps $round] sites rows
  set step_x [expr {$sites * $site_width}]
  set step_y [expr {$rows * $row_height}]
  foreach piece $pieces {
    lassign $piece net length box
    set inst [nearest_pin_cell $net $box]
    if {$inst eq "" || [$inst getPlacementStatus] ni {PLACED}} {
      puts "trunk access: [$net getName]: its pin's cell is held in place"
      continue
    }
    if {![info exists first_place($inst)]} {
      set first_place($inst) [$inst getLocation]
    }
    lassign $first_place($inst) x y
    set orient {}
    foreach row [[block] getRows] {
      if {[lindex [$row getOrigin] 1] == $y + $step_y} {
        set orient [$row getOrient]
      }
    }
    if {$orient eq ""} {
      continue
    }
    $inst setLocation [expr {$x + $step_x}] [expr {$y + $step_y}]
    $inst setOrient $orient
    lappend moved $inst $net
  }
  foreach entry $far {
    lassign $entry inst reach bounds
    lassign $bounds x0 y0 x1 y1
    lassign [$inst getLocation] x y
    set cx [dbu [expr {($x0 + $x1) / 2.0}]]
    set cy [dbu [expr {($y0 + $y1) / 2.0}]]
    set way [expr {abs($cx - $x) + abs($cy - $y)}]
    set share [expr {min(1.0, [dbu [expr {$reach - $spare_reach + $reach_margin}]] / double(max(1, $way)))}]
    $inst setLocation [expr {round($x + $share * ($cx - $x))}] [expr {round($y + $share * ($cy - $y))}]
    lappend moved $inst {}
  }
  # The moved cells and their neighbours within 15 um are legalized, the
  # rest hold their places; every cell that the legalizer moves has its
  # nets routed again
  set windows {}
  foreach {inst net} $moved {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - [dbu 15.0]}] [expr {[$box yMin] - [dbu 15.0]}] \
                          [expr {[$box xMax] + [dbu 15.0]}] [expr {[$box yMax] + [dbu 15.0]}]]
  }
  set held {}
  set before [dict create]
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set free 0
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 1
        break
      }
    }
    if {$free || [lsearch -exact $moved $inst] >= 0} {
      dict set before $inst [list $x $y]
    } else {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  dict for {inst place} $before {
    if {[$inst getLocation] ne $place && [lsearch -exact $moved $inst] < 0} {
      lappend moved $inst {}
    }
  }
  filler_placement $fill_masters
  connect_supplies
  global_route -start_incremental
  foreach {inst net} $moved {
    set nets [lmap iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      $iterm getNet
    }]
    if {$net ne ""} {
      lappend nets $net
    }
    foreach moved_net [lsort -unique $nets] {
      if {[$moved_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$moved_net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route \
    -output_drc           $report_dir/$stage.access_drc.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    $::env(TOP_SIGNAL_LAYER) \
    -droute_time_limit    1800
}
puts "trunk access: [llength [access_pieces]] pieces over $access_limit um left; spare reach: [llength [out_of_reach]] cells out of reach left"

# ----------------------------------------------------------------------------
# Trunk spacing at pin access
# ----------------------------------------------------------------------------

# The router draws its way into a pin at the default rule, so a neighbour
# may pass a trunk's access piece at the layer's own spacing, under the
# trunk rule's twice that. The trunk spacing measure runs on the routed
# layout; each neighbour that it names gets a rule of doubled spacing on
# Metal4 and Metal5 and is routed again, so it keeps clear of the trunk's
# access as of every other trunk shape.
proc trunk_spacing_shortfalls {def} {
  global flow_scripts
  set check [file join [file dirname $flow_scripts] scripts check_clocks.tcl]
  catch {exec env CLOCK_SPACING=1 CLOCK_DEF=$def openroad -no_splash -exit -threads 2 $check 2>@1} output
  if {![regexp -line {^check_clocks (PASS|FAIL)} $output]} {
    flow_fail "the trunk spacing measure gave no result: [lindex [split $output \n] end]"
  }
  set nets {}
  set supply {}
  foreach {line trunk layer x y kind name} [regexp -all -inline -line \
      {^FAIL: trunk (\S+) on (\S+) at \(([-0-9.]+), ([-0-9.]+)\): (net|VDD|VSS|fill)\s*(\S*).*$} $output] {
    switch $kind {
      net     { lappend nets [string map {\\ {}} $name] }
      VDD     -
      VSS     { lappend supply [list [string map {\\ {}} $trunk] $layer $x $y] }
      default { flow_fail "a $kind shape lies within the trunk rule's spacing: $line" }
    }
  }
  if {[regexp -line {^check_clocks FAIL} $output] && [llength $nets] == 0 && [llength $supply] == 0} {
    flow_fail "trunk spacing measure: [lindex [regexp -inline -line {^check_clocks FAIL.*} $output] 0]"
  }
  return [list [lsort -unique $nets] [lsort -unique $supply]]
}

# A neighbour under the rule is routed again with doubled spacing. The
# router keeps a trunk at the layer's own spacing from the grid's vias, so
# where a trunk passes a supply shape too closely, that stretch of the trunk
# is blocked for one round and the trunk is routed again. The block takes
# the trunk's layer and every signal layer below it: blocked on its own
# layer alone, the pclk trunk of the first 1.4 layout dropped to Metal3 for
# 1.88 um at the default width, under the trunk rule.
create_ndr -name trunk_neighbour -spacing {Metal4 *2 Metal5 *2}
set trunk_block 1.2
set spacing_round 0
while {1} {
  write_def $report_dir/$stage.spacing.def
  lassign [trunk_spacing_shortfalls $report_dir/$stage.spacing.def] neighbours supply
  puts "trunk spacing: [llength $neighbours] neighbours under twice the minimum spacing [join $neighbours {, }]"
  puts "trunk spacing: [llength $supply] places of a trunk near a supply shape"
  if {[llength $neighbours] == 0 && [llength $supply] == 0} {
    break
  }
  if {[incr spacing_round] > 3} {
    flow_fail "the clock trunks stay under twice the minimum spacing to their neighbours after 3 rounds"
  }
  set blocks {}
  set rerouted $neighbours
  foreach place $supply {
    lassign $place trunk layer x y
    set box [list [dbu [expr {$x - $trunk_block}]] [dbu [expr {$y - $trunk_block}]] \
                  [dbu [expr {$x + $trunk_block}]] [dbu [expr {$y + $trunk_block}]]]
    # A pin of the trunk within 2 um keeps its access: the block then
    # takes the trunk's layer alone
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set trunk_net [[block] findNet $trunk]
    if {$trunk_net eq "NULL"} {
      flow_fail "the trunk spacing measure names trunk $trunk, which the design lacks"
    }
    set near_pin 0
    foreach iterm [$trunk_net getITerms] {
      set pin_box [[$iterm getInst] getBBox]
      if {[$pin_box xMax] > [lindex $box 0] - [dbu 2.0] && [$pin_box xMin] < [lindex $box 2] + [dbu 2.0]
          && [$pin_box yMax] > [lindex $box 1] - [dbu 2.0] && [$pin_box yMin] < [lindex $box 3] + [dbu 2.0]} {
        set near_pin 1
      }
    }
    foreach level {2 3 4 5} {
      set below [[[ord::get_db] getTech] findLayer Metal$level]
      if {$below eq $tech_layer || (!$near_pin && [$below getRoutingLevel] < [$tech_layer getRoutingLevel])} {
        lappend blocks [odb::dbObstruction_create [block] $below {*}$box]
      }
    }
    lappend rerouted $trunk
  }
  global_route -start_incremental
  foreach name [lsort -unique $rerouted] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      flow_fail "the trunk spacing measure names net $name, which the design lacks"
    }
    if {[lsearch -exact $neighbours $name] >= 0} {
      assign_ndr -ndr trunk_neighbour -net $name
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
    -output_drc           $report_dir/$stage.spacing_drc.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    $::env(TOP_SIGNAL_LAYER) \
    -droute_time_limit    1800
  foreach block $blocks {
    odb::dbObstruction_destroy $block
  }
}
file delete $report_dir/$stage.spacing.def


set antennas [check_antennas -report_file $report_dir/$stage.antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  flow_fail "$antennas antenna violations after routing"
}
# The router's own check also reads the supply wiring, which the routing
# passes leave alone, so a fault of the grid shows only here
detailed_route -check_only -output_drc $report_dir/$stage.drc_check.rpt
set stream [open $report_dir/$stage.drc_check.rpt]
set drc [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "router check: $drc violations"
if {$drc > 0} {
  save_stage ${stage}_rejected
  flow_fail "$drc violations in the router's check of the routed layout"
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_constraints $stage

save_stage $stage

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage_timing $stage
report_design_area > $report_dir/$stage.area.rpt
