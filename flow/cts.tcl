# ============================================================================
# cts.tcl   Clock trees and the clk trunk rule
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_2_place

# ----------------------------------------------------------------------------
# Macro clock pins off the register tree
# ----------------------------------------------------------------------------

# The macros' clock pins leave the core clock net here, and the next stage
# feeds them from an earlier level of the finished tree
set macro_clock_pins {A_CLK A_BIST_CLK}
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    foreach pin $macro_clock_pins {
      [$inst findITerm $pin] disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Clock gates at their registers
# ----------------------------------------------------------------------------

# The placement sets a gate by its enable logic, since the clock nets do
# not pull it. On the placement of commit d9d992e each of the page table's
# 12 gates clocked 46 registers spread over 1,439 to 1,724 um (x plus y),
# as the LPA registers lie by bit position across the banks, the engines'
# record gates 22 registers over 1,011 to 1,639 um, and gates from synthesis
# stood up to 1,148 um from the centre of their registers. The builder puts
# a chain of buffers behind each such gate and balances every other
# register to it. With GATE_SPREAD over 0, the registers of a gate that
# spread over more than GATE_SPREAD um are cut at the widest gap along
# their longer side until no part spans more than GATE_PART um, and each
# part but the first gets a copy of the gate, fed from the gate's clock,
# enable and test enable nets; every gate and copy then moves to the
# register nearest its part's centre. The sign-off's equivalence checks
# take clock gates as enables; they were not run on a layout with copies.
# The step is off (GATE_SPREAD =
# 0): with 600 and 300 um on that placement, 33 gates took 94 copies and the
# estimated mean arrival at slow fell from 3.185 to 2.652 ns at global
# routing, but the estimated clock power rose from 14.93 to 16.19 mW at
# typical, as the builder sized the tree above the gates up, and hold took
# 1,054 buffers against 785 (runs.csv, row gate_copies).
proc gate_parts {sinks span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || [microns [expr {$dx + $dy}]] <= $span} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap sink $sinks {
    list $sink [lindex [[$sink getInst] getLocation] $axis]
  }]]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i 1] - [lindex $sorted [expr {$i - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set first  [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $cut end] {lindex $entry 0}]
  return [concat [gate_parts $first $span] [gate_parts $second $span]]
}
proc part_place {sinks} {
  set sx 0
  set sy 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]
  set best {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    set way [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $way < [lindex $best 0]} {
      set best [list $way $x $y]
    }
  }
  return [lrange $best 1 2]
}
set gate_spread [expr {[info exists ::env(GATE_SPREAD)] ? $::env(GATE_SPREAD) : 0}]
set gate_part   [expr {[info exists ::env(GATE_PART)] ? $::env(GATE_PART) : 0}]
if {$gate_spread > 0} {
  set split_gates 0
  set gate_copies 0
  set moved_gates 0
  foreach gate [[block] getInsts] {
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set output [$gate findITerm GCLK]
    set gated_net [$output getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set sinks [lsearch -all -inline -not -exact [$gated_net getITerms] $output]
    if {[llength $sinks] == 0} {
      continue
    }
    set parts [gate_parts $sinks $gate_spread]
    if {[llength $parts] > 1} {
      set parts [gate_parts $sinks $gate_part]
      incr split_gates
    }
    $gate setLocation {*}[part_place [lindex $parts 0]]
    incr moved_gates
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set copy [odb::dbInst_create [block] [$gate getMaster] "[$gate getName]_part$index"]
      foreach pin {CLK GATE SCE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set copy_net [odb::dbNet_create [block] "[$gated_net getName]_part$index"]
      $copy_net setSigType [$gated_net getSigType]
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $part {
        $sink disconnect
        $sink connect $copy_net
      }
      $copy setLocation {*}[part_place $part]
      $copy setPlacementStatus PLACED
      incr gate_copies
    }
  }
  detailed_placement
  puts "clock gates: $split_gates gates split into parts of $gate_part um, $gate_copies copies, $moved_gates gates and copies at their registers"
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Fanout 8 is the library's limit, and it binds the tree's leaves too. A
# tree of buffers alone keeps every tap of it at the clock's own polarity.
set tree_options [list -sink_clustering_size 8 -no_inverters -max_skew 0.30 -apply_ndr none]
foreach {setting option} {
  TREE_MAX_SLEW        -max_slew
  TREE_BUFFERS         -buf_list
  TREE_LEAF_BUFFER     -sink_clustering_buffer
  TREE_BUFFER_DISTANCE -distance_between_buffers
  TREE_CLUSTER_SPAN    -sink_clustering_max_diameter
} {
  if {[info exists ::env($setting)] && $::env($setting) ne ""} {
    lappend tree_options $option $::env($setting)
  }
}
# Upper levels of the clk tree drawn from the floorplan (tree_top.tcl); the
# builder then builds below the taps, behind the gates and muxes, and the
# other clocks
if {[info exists ::env(TREE_TAPS)] && $::env(TREE_TAPS) > 0} {
  source [file join [file dirname [info script]] tree_top.tcl]
  lappend tree_options -clk_nets $build_nets
}
puts "tree options: [lrange $tree_options 0 15]"
clock_tree_synthesis {*}$tree_options

# ----------------------------------------------------------------------------
# Clock gates without a tree
# ----------------------------------------------------------------------------

# A gate from synthesis drives eight registers at most, yet the tree builder
# put one more buffer behind nearly every gate, beside its registers. Where
# these lie close together, the gate takes the buffer's place and drives
# them itself: its output slew stays under 0.12 ns at typical up to 25 fF.
set gate_reach   40.0
set gate_fanout  8
set gate_buffers 0
set gates {}
foreach inst [[block] getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
    continue
  }
  set buffer_net [[$buffer findITerm X] getNet]
  set sinks [lsearch -all -inline -not -exact [$buffer_net getITerms] [$buffer findITerm X]]
  if {[llength $sinks] > $gate_fanout || [llength [$buffer_net getBTerms]] > 0} {
    continue
  }
  set box [$buffer getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach sink $sinks {
    set box [$sink getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {[microns [expr {$x1 - $x0 + $y1 - $y0}]] > $gate_reach} {
    continue
  }
  $gate setLocation {*}[$buffer getLocation]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $gated_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  incr gate_buffers
}
puts "clock gates: $gate_buffers buffers taken out behind them"

# ----------------------------------------------------------------------------
# Root buffers at the clock pins
# ----------------------------------------------------------------------------

# Each root buffer moves right beside its pin, and the pin becomes a Metal4
# bar from the die edge over the buffer's input. The router draws the first
# segment from a pin at default width whatever the net's rule, so the trunk
# is left with no such segment. At the trunk's double width of 0.4 um, the
# router still reached the input through a 1 um jog at default width, so the
# bar spans three Metal4 tracks.
set bar_width 1.44

# Every root drives its long trunk with the strongest buffer. The tree
# builder gave tck a 4x root, whose narrow input the router reached through
# a 1.2 um jog at default width on Metal3.
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set core [[block] getCoreArea]
set die  [[block] getDieArea]
foreach port $clock_ports {
  set bterm [[block] findBTerm $port]
  set net   [$bterm getNet]
  if {[llength [$net getITerms]] != 1} {
    flow_fail "the $port pin drives [llength [$net getITerms]] cells, not one root buffer"
  }
  set root    [[lindex [$net getITerms] 0] getInst]
  $root swapMaster $root_master
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set north   [expr {[$pin_box yMax] >= [$die yMax]}]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root getMaster] getWidth] / 2}]
  set y [expr {$north ? [$core yMax] - [[$root getMaster] getHeight] : [$core yMin]}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  lappend root_buffers $port $root

  # A test clock mux behind the root moves to the next row, beside the root's
  # output. Left where the placer put it, its input took a 1.5 um jog on
  # Metal3 at default width, round the trunks of other nets.
  foreach iterm [[[$root findITerm X] getNet] getITerms] {
    set mux [$iterm getInst]
    if {[string match *_mux.u_cell [$mux getName]]} {
      set row_step [[$mux getMaster] getHeight]
      $mux setLocation $x [expr {$north ? $y - $row_step : $y + $row_step}]
      $mux setPlacementStatus PLACED
    }
  }
}
# The test clock muxes keep the 2x size of synthesis, which the tree
# builder may size down. Sized to 1x, the tck mux's narrow input took a
# 1.04 um access piece on Metal2 from its trunk at the default width (second
# 1.4 layout), while the pclk mux at 2x was reached within the trunk rule.
set mux_master [[ord::get_db] findMaster sg13g2_mux2_2]
foreach inst [[block] getInsts] {
  if {[string match *_mux.u_cell [$inst getName]]} {
    if {[[$inst getMaster] getName] ne "sg13g2_mux2_2"} {
      puts "test clock mux [$inst getName]: [[$inst getMaster] getName] back to sg13g2_mux2_2"
      $inst swapMaster $mux_master
    }
    set_dont_touch [$inst getName]
  }
}

foreach {port root} $root_buffers {
  lappend root_rows $root [lindex [$root getLocation] 1]
}
detailed_placement
connect_supplies

# A root moved off its edge row would lengthen its pin's bar
foreach {root row_y} $root_rows {
  set y [lindex [$root getLocation] 1]
  if {$y != $row_y} {
    flow_fail "root buffer [$root getName] moved from the row at [microns $row_y] um to [microns $y] um"
  }
}

foreach {port root} $root_buffers {
  $root setPlacementStatus FIRM
  set_dont_touch [$root getName]
  set input  [[$root findITerm A] getBBox]
  set die_y1 [microns [$die yMax]]
  set track_x [expr {round(([$input xMin] + [$input xMax]) / 2.0 / [dbu 0.48]) * 0.48}]
  set pin_box [lindex [[lindex [[[block] findBTerm $port] getBPins] 0] getBoxes] 0]
  # Whole hundredths of a micron keep both ends of the bar on the 5 nm grid
  if {[$pin_box yMax] >= [$die yMax]} {
    set bar [expr {ceil(100.0 * ($die_y1 - [microns [$input yMin]] + 1.0)) / 100.0}]
    set centre [expr {$die_y1 - $bar / 2}]
  } else {
    set bar [expr {ceil(100.0 * ([microns [$input yMax]] + 1.0)) / 100.0}]
    set centre [expr {$bar / 2}]
  }
  place_pin -pin_name $port -layer Metal4 -location [list $track_x $centre] \
    -pin_size [list $bar_width $bar]
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Each clock's trunk, from its pin through root buffers and test clock muxes
# to the first buffer level, is routed at twice minimum width and spacing on
# Metal4 and Metal5, for electromigration over the mission life. The rule
# is set on the built tree, before any repair or routing sees it.
if {$::env(TRUNK_RULE)} {
  create_ndr -name clock_trunk \
    -width   {Metal4 *2 Metal5 *2} \
    -spacing {Metal4 *2 Metal5 *2}
}
set trunk_report [open $report_dir/7_1_tree.trunk.rpt w]
foreach port $clock_ports {
  foreach net [trunk_nets $port] {
    if {$::env(TRUNK_RULE)} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
    puts $trunk_report "$port [$net getName]"
  }
}
close $trunk_report
puts [exec cat $report_dir/7_1_tree.trunk.rpt]

save_stage 7_1_tree
