# ============================================================================
# clock_repair.tcl   Early macro clocks and repair behind the tree
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 7_1_tree 1

set stage 7_cts
set macro_clock_pins {A_CLK A_BIST_CLK}
set trunk [[[block] findBTerm clk] getNet]
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# Early macro clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Each macro is clocked ahead of its slice's registers. DIN and BIST_DIN ask
# up to 1.11 ns of hold at the slow corner against 0.35 ns from a register's
# clock to its output, so the lead is 0.9 ns: at 0.7 ns about 185 hold
# buffers were still needed at macro inputs.
set macro_lead     0.90
set tap_reach   1500.0
set tap_buffer     sg13g2_buf_8
set pin_buffer     sg13g2_buf_4

# Rising edges only: the latest arrival of a pin is the falling edge of the
# 40 ns shift clock
proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# g_bank[3].u_slice for a bank, u_desc_table for both descriptor macros
proc slice_of {macro_name} {
  regsub {(\.g_macro\\?\[\d+\\?\])?\.u_sram\.u_macro$} $macro_name {} slice
  return $slice
}

# Buffers of the ungated core clock tree, which reach the clk pin through
# buffers alone, with their places
proc on_core_trunk {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    if {[$net getName] eq [$::trunk getName]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set tree_drivers {}
foreach inst [[block] getInsts] {
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![on_core_trunk $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend tree_drivers [list $inst [microns $x] [microns $y]]
}

# Picks the tree buffer whose output, plus the delay of the macro's own tap,
# arrives closest to the target. Early levels of the tree lie in the south
# band, far from the upper banks, so distance costs 0.1 ns a millimetre
# rather than barring a buffer.
proc best_driver {pin_x pin_y target tap_delay} {
  global tree_drivers tap_reach
  set best {}
  foreach driver $tree_drivers {
    lassign $driver inst x y
    # A tap adds a load, and the library allows fanout 8
    if {[llength [[[$inst findITerm X] getNet] getITerms]] > 8} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $tap_reach} {
      continue
    }
    set error [expr {abs([pin_arrival "[$inst getName]/X"] + $tap_delay - $target) + 1e-4 * $distance}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $inst]
    }
  }
  if {$best eq ""} {
    flow_fail "no core clock buffer within $tap_reach um of $pin_x $pin_y"
  }
  return [lindex $best 1]
}

set taps {}
foreach macro $macros {
  set name  [$macro getName]
  set slice [slice_of $name]

  # Mean clock arrival of the slice's own registers
  set arrivals {}
  foreach inst [[block] getInsts] {
    if {[string first "$slice." [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL"} {
      lappend arrivals [pin_arrival "[$inst getName]/CLK"]
    }
  }
  if {[llength $arrivals] == 0} {
    flow_fail "no registers found for the slice of $name"
  }
  set slice_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$slice_arrival - $macro_lead}]

  set pin_box [[$macro findITerm A_CLK] getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set driver [best_driver $pin_x $pin_y $target 0.30]

  # Two tap buffers: one beside the tree buffer that feeds it, so the tree's
  # nets carry no long branch, and one at the macro's clock pin. The macro's
  # input hold grows with the slew at A_CLK, by 0.4 ns behind a long wire.
  set base "macro_clock_[regsub -all {[^A-Za-z0-9]+} [regsub {\.u_sram\.u_macro$} $name {}] _]"
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $tap_buffer] ${base}_far]
  set near   [odb::dbInst_create [block] [[ord::get_db] findMaster $pin_buffer] ${base}_near]
  set long_net  [odb::dbNet_create [block] ${base}_wire]
  set clock_net [odb::dbNet_create [block] ${base}_net]
  $long_net  setSigType CLOCK
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm X] getNet]
  [$buffer findITerm X] connect $long_net
  [$near findITerm A] connect $long_net
  [$near findITerm X] connect $clock_net
  foreach pin $macro_clock_pins {
    [$macro findITerm $pin] connect $clock_net
  }
  $buffer setLocation {*}[$driver getLocation]
  set below [expr {$pin_y < [microns [[$macro getBBox] yMin]] + 1.0}]
  $near setLocation [dbu $pin_x] [dbu [expr {$below ? $pin_y - 6.0 : $pin_y + 6.0}]]
  $buffer setPlacementStatus PLACED
  $near setPlacementStatus PLACED
  set_dont_touch [$near getName]
  lappend taps [list $macro $buffer $driver $slice_arrival $target $pin_x $pin_y]
}

detailed_placement
connect_supplies
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A second choice of tap, now that the delay of each tap buffer and its wire
# is known
set retapped {}
foreach tap $taps {
  lassign $tap macro buffer driver slice_arrival target pin_x pin_y
  set tap_delay [expr {[pin_arrival "[$macro getName]/A_CLK"] - [pin_arrival "[$driver getName]/X"]}]
  set better [best_driver $pin_x $pin_y $target $tap_delay]
  if {$better ne $driver} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$better findITerm X] getNet]
    $buffer setLocation {*}[$better getLocation]
  }
  set_dont_touch [$buffer getName]
  lappend retapped [list $macro $buffer $better $slice_arrival $target $pin_x $pin_y]
}
detailed_placement
connect_supplies
estimate_parasitics -placement

set lead_report [open $report_dir/$stage.macro_clock.rpt w]
puts $lead_report [format "%-44s %8s %8s %8s" macro slice_ns macro_ns lead_ns]
foreach tap $retapped {
  lassign $tap macro buffer driver slice_arrival
  set macro_arrival [pin_arrival "[$macro getName]/A_CLK"]
  puts $lead_report [format "%-44s %8.3f %8.3f %8.3f" [$macro getName] \
    $slice_arrival $macro_arrival [expr {$slice_arrival - $macro_arrival}]]
}
close $lead_report
puts [exec cat $report_dir/$stage.macro_clock.rpt]

# ----------------------------------------------------------------------------
# Slow clock edges
# ----------------------------------------------------------------------------

# The tree aims at 0.12 ns at the registers' clock pins at slow, yet a few
# of its nets end slower, mostly at clock gates. Sign-off holds clock pins
# to 150 ps at typical. On a short net the driver sets the slew, which is
# about 0.75 times the slow corner's at typical; on a long one the wire sets
# it, nearly the same at both. A net's loads may therefore see 0.17 ns at
# slow where the net spans up to 100 um, and 0.14 ns beyond.
set short_net_span   100.0
set short_slew_limit 0.17
set long_slew_limit  0.14
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc slew_limit {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  return [expr {$span <= $::short_net_span ? $::short_slew_limit : $::long_slew_limit}]
}

proc slow_loads {net} {
  set limit [slew_limit $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1 && [get_property $pin slew_max] > $limit} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc clock_buffers {} {
  set buffers {}
  foreach inst [[block] getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend buffers $inst
      }
    }
  }
  return $buffers
}

# Every tree buffer takes the smallest size that keeps its loads' slew
# within the limit, leaves first, since most of the tree's internal power
# is in its leaves and the largest buffers. Buffers held in place, the
# roots and taps, keep their size.
proc is_leaf {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# A 16x buffer's own current reached 118% of the derated limit of its
# 0.26 um Metal1 supply pin (supply EM check, flush at 140 MHz with the
# peak margin) on the first 1.4 layout, against a target of 80%, on a
# level-4 buffer with a small load. Tree buffers below the top three levels
# stop at 8x. The top levels may take 16x: they drive the trunk's long
# nets, whose own current is mostly the switching of that wire (65% of the
# limit at most on that layout), and capped at 8x there the repeaters that
# their slow loads took added up to 0.7 ns to the clock of the reset
# synchronizer (second 1.4 layout). Levels count buffers from the root.
set top_levels 3
proc tree_level {inst} {
  set level 0
  while {[$inst getPlacementStatus] ne "FIRM"} {
    incr level
    set input [$inst findITerm A]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"
        || [set driver [$net getFirstOutput]] eq "NULL"} {
      break
    }
    set inst [$driver getInst]
  }
  return $level
}

# Largest size of a tree buffer, as an index into the sizes
proc size_cap {inst} {
  return [expr {[tree_level $inst] <= $::top_levels ? 4 : 3}]
}

proc size_of {inst} {
  return [lsearch -exact $::buffer_sizes [[$inst getMaster] getName]]
}

set capped 0
foreach inst [clock_buffers] {
  if {[$inst getPlacementStatus] ne "FIRM" && [size_of $inst] > [size_cap $inst]} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [size_cap $inst]]]
    incr capped
  }
}
puts "slow clock edges: $capped tree buffers from 16x to 8x"
estimate_parasitics -placement

set downsized 0
set leaves {}
set inner {}
foreach inst [clock_buffers] {
  if {[is_leaf $inst]} {
    lappend leaves $inst
  } elseif {[$inst getPlacementStatus] ne "FIRM"} {
    lappend inner $inst
  }
}
foreach inst [concat $leaves $inner] {
  set net [[$inst findITerm X] getNet]
  while {[set size [size_of $inst]] > 0} {
    set before [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$size - 1}]]]
    if {[llength [slow_loads $net]] > 0} {
      $inst swapMaster [[ord::get_db] findMaster $before]
      break
    }
    incr downsized
  }
}
puts "slow clock edges: $downsized leaf buffer steps down"

# A buffer with slow loads takes the next size, up to its cap
proc upsize_rounds {} {
  for {set round 0} {$round < 3} {incr round} {
    set resized 0
    foreach inst [clock_buffers] {
      set size [size_of $inst]
      if {$size >= 0 && [$inst getPlacementStatus] ne "FIRM" && $size < [size_cap $inst]
          && [llength [slow_loads [[$inst findITerm X] getNet]]] > 0} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $::buffer_sizes [expr {$size + 1}]]]
        incr resized
      }
    }
    puts "slow clock edges: $resized tree buffers one size up"
    if {$resized == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# Loads in groups that span at most the given way (Manhattan, um), split
# at the median of the longer side
proc load_groups {loads span} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || [microns [expr {$dx + $dy}]] <= $span} {
    return [list $loads]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $loads {
    list $iterm [lindex [[$iterm getInst] getLocation] $axis]
  }]]
  set half [expr {[llength $sorted] / 2}]
  set first  [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [load_groups $first $span] [load_groups $second $span]]
}

# Loads that a long wire keeps slow behind the strongest buffer allowed get
# a repeater of their own at their centre, one for each group of them that
# spans up to 150 um: one repeater for loads on both sides of a bank row
# left its gates at 0.24 ns of clock slew at typical (second 1.4 layout).
# A trunk net, which carries its own rule, takes no repeater: the trunk
# then keeps its rule from the pin to the first branch, and its next level
# is not delayed by one more stage (a repeater on the clk trunk of the
# second 1.4 layout was routed at the default rule; without it the
# estimated mean arrival fell from 3.064 to 2.967 ns at slow)
set repeaters 0
proc add_repeaters {} {
  set added 0
  foreach inst [clock_buffers] {
    set net [[$inst findITerm X] getNet]
    if {[$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [slow_loads $net] {
      if {![[$iterm getInst] isDoNotTouch]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    foreach group [load_groups $loads 150.0] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set name clock_repeater_$::repeaters
      set repeater [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_8] $name]
      set repeated [odb::dbNet_create [block] ${name}_net]
      $repeated setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $repeated
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $repeated
      }
      $repeater setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $repeater setPlacementStatus PLACED
      incr ::repeaters
      incr added
    }
  }
  puts "slow clock edges: $added repeaters at far loads"
  detailed_placement
  connect_supplies
  estimate_parasitics -placement
}

upsize_rounds
add_repeaters

# ----------------------------------------------------------------------------
# Load of a tree buffer
# ----------------------------------------------------------------------------

# An 8x buffer's own current follows its load: on the routed tree of the
# first 1.4 layout, 0.32 pF at placement drew 58.7 uA (80.6% of the pin's
# derated limit) and 0.21 to 0.26 pF drew 45 to 51 uA. A tree buffer whose
# net holds more than 0.28 pF at placement gets a twin beside it, fed from
# the same net, which takes the half of its loads on the far side of the
# longer span. The top levels' 16x buffers stay whole.
set clock_load_limit 0.28e-12
set twins 0
for {set round 0} {$round < 3} {incr round} {
  set split 0
  foreach inst [clock_buffers] {
    if {[$inst getPlacementStatus] eq "FIRM" || [tree_level $inst] <= $top_levels} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set load [[sta::find_net [$net getName]] capacitance [sta::cmd_corner] max]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {$load <= $clock_load_limit || [llength $loads] < 2} {
      continue
    }
    set xs [lmap entry $loads {lindex $entry 1}]
    set ys [lmap entry $loads {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    # A held load, such as a macro's own clock buffer, stays on its driver
    set loads [lsort -integer -index $axis $loads]
    set moved [lmap entry [lrange $loads [expr {[llength $loads] / 2}] end] {
      if {[[[lindex $entry 0] getInst] isDoNotTouch]} continue
      set entry
    }]
    if {[llength $moved] == 0} {
      continue
    }
    set name clock_twin_$twins
    set twin [odb::dbInst_create [block] [$inst getMaster] $name]
    set twin_net [odb::dbNet_create [block] ${name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    set x 0
    set y 0
    foreach entry $moved {
      lassign $entry iterm load_x load_y
      $iterm disconnect
      $iterm connect $twin_net
      incr x $load_x
      incr y $load_y
    }
    lassign [$inst getLocation] inst_x inst_y
    $twin setLocation [expr {($inst_x + $x / [llength $moved]) / 2}] [expr {($inst_y + $y / [llength $moved]) / 2}]
    $twin setPlacementStatus PLACED
    incr twins
    incr split
  }
  puts "tree loads: $split buffers over [expr {$clock_load_limit * 1e12}] pF split, round $round"
  if {$split == 0} {
    break
  }
  detailed_placement
  connect_supplies
  estimate_parasitics -placement
}
if {$twins > 0} {
  upsize_rounds
  add_repeaters
}
set slow 0
foreach inst [clock_buffers] {
  incr slow [llength [slow_loads [[$inst findITerm X] getNet]]]
}
puts "slow clock edges: $slow loads left over their limit"

# ----------------------------------------------------------------------------
# Early clock of the core reset synchronizer
# ----------------------------------------------------------------------------

# The release of the core reset runs from the synchronizer's last stage
# through a buffer tree to every clk register's reset pin, the longest net
# of the block: about 5.3 ns at slow on the first 1.4 layout and 6.2 ns on
# the second, whose recovery checks then had 0.08 ns of slack left. The
# last stage is clocked 0.5 ns before its own leaf, from a tree buffer
# within 300 um by a 4x tap beside it, which gives every recovery check
# that much more time. The first stage stays on its leaf, so the hop
# between the two stages gains hold, and the hold repair below pads the
# few short paths from the last stage (its scan successor and nearby reset
# pins) that the lead leaves short.
set reset_lead  0.50
set reset_reach 300.0
set sync [lsearch -all -inline -glob [lmap inst [[block] getInsts] {$inst getName}] {u_core_reset.stage2*}]
if {[llength $sync] != 1} {
  flow_fail "the core reset synchronizer's last stage matches [llength $sync] cells"
}
set sync [[block] findInst [lindex $sync 0]]
set sync_pin "[$sync getName]/CLK"
set sync_arrival [pin_arrival $sync_pin]
set target [expr {$sync_arrival - $reset_lead}]
lassign [$sync getLocation] sync_x sync_y
set best {}
foreach inst [clock_buffers] {
  set net [[$inst findITerm X] getNet]
  if {![on_core_trunk $inst] || [llength [$net getITerms]] > 8} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [microns [expr {abs($x - $sync_x) + abs($y - $sync_y)}]]
  if {$distance > $reset_reach} {
    continue
  }
  # A 4x tap and its wire take about 0.2 ns at slow
  set error [expr {abs([pin_arrival "[$inst getName]/X"] + 0.2 - $target)}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $inst]
  }
}
if {$best eq ""} {
  flow_fail "no core clock buffer with room within $reset_reach um of the reset synchronizer"
}
set driver [lindex $best 1]
set reset_tap [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_4] reset_sync_clock]
set reset_net [odb::dbNet_create [block] reset_sync_clock_net]
$reset_net setSigType CLOCK
[$reset_tap findITerm A] connect [[$driver findITerm X] getNet]
[$reset_tap findITerm X] connect $reset_net
[$sync findITerm CLK] disconnect
[$sync findITerm CLK] connect $reset_net
$reset_tap setLocation {*}[$driver getLocation]
$reset_tap setPlacementStatus PLACED
set_dont_touch [$reset_tap getName]
detailed_placement
connect_supplies
estimate_parasitics -placement
puts [format "reset synchronizer: clock at %.3f ns from %.3f ns, through %s" \
  [pin_arrival $sync_pin] $sync_arrival [$driver getName]]

# ----------------------------------------------------------------------------
# Spacing of the clock nets
# ----------------------------------------------------------------------------

# Most of a clock wire's capacitance lies to its neighbours, and clock nets
# switch every cycle. Every clock net below the trunks keeps twice the
# minimum spacing on Metal2 to Metal5, which lowers that capacitance.
if {$::env(CLOCK_SPACING_RULE)} {
  create_ndr -name clock_spacing -spacing {Metal2 *2 Metal3 *2 Metal4 *2 Metal5 *2}
  set spaced 0
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr clock_spacing -net [$net getName]
      incr spaced
    }
  }
  puts "clock spacing: $spaced nets on the doubled spacing"
}

# ----------------------------------------------------------------------------
# Scan order along the tree
# ----------------------------------------------------------------------------

# The chains were stitched by place after the first global placement, before
# any tree, so a hop often joins registers on two leaves of the tree whose
# clocks differ. On the second 1.4 layout 840 of the 1,939 hold buffers sat
# on scan hops alone (a register's scan input as their only load). Each
# chain keeps its registers, its ends and its length, and the last register
# stays last (it is chosen so that no chain ends on a synchronizer's first
# stage). A chain is traced from its scan input through buffers.
proc scan_successor {net chain visited} {
  upvar $visited buffers
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin  [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdfrbp* $cell] && $pin eq "SCD"} {
      lappend found $inst
    } elseif {[$inst getName] eq "scan_out_gate_$chain" && $pin eq "A"} {
      lappend found end
    } elseif {([string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell])
              && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend buffers $inst
      set found [concat $found [scan_successor [[$inst findITerm X] getNet] $chain buffers]]
    }
  }
  return $found
}

# Hold across a hop fails where the capturing register is clocked later than
# the launching one by more than the launch's clock-to-output and wire. A
# chain may fall in clock arrival at any hop, but each rise costs hold
# buffers once it passes that. The chain is therefore walked anew from its
# first register: each next register is taken from the first 64 not yet
# taken in the old order (which keeps the chain to its strips of rows), as
# the one nearest to the last, where each ns by which its clock arrives
# (slow) over 0.05 ns later than the last's counts as 2,000 um. On the
# second 1.4 placement this cut the hops that rise by over 0.1 ns from 595
# to 179 and the hold buffers of the tree stage from 523 to 346, for 12%
# more wire between the registers (171 mm). Sorting runs of 16 registers by
# arrival alone cut the rises to 320 but nearly doubled that wire, and a
# window of 32 with 500 um a ns kept the wire and left 316 rises and 393
# hold buffers.
proc chain_metrics {order} {
  set leaf_hops 0
  set rises 0
  set wire 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set a [lindex $order [expr {$i - 1}]]
    set b [lindex $order $i]
    if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
      incr leaf_hops
    }
    if {[dict get $::scan_arrival $b] - [dict get $::scan_arrival $a] > 0.1} {
      incr rises
    }
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    incr wire [expr {abs($ax - $bx) + abs($ay - $by)}]
  }
  return [list $leaf_hops $rises $wire]
}

set scan_window    64
set scan_rise_free 0.05
set scan_rise_cost 2000.0
proc scan_reorder {} {
  set before {0 0 0}
  set after  {0 0 0}
  set buffers {}
  set ::scan_arrival [dict create]
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [[block] findBTerm "scan_in\[$chain\]"]
    set net  [$port getNet]
    set order {}
    set head {}
    while {1} {
      set next [scan_successor $net $chain buffers]
      if {[llength $next] != 1} {
        flow_fail "scan chain $chain: [llength $next] scan successors after [llength $order] registers"
      }
      set next [lindex $next 0]
      if {$next eq "end"} {
        break
      }
      if {$head eq ""} {
        set head [[$next findITerm SCD] getNet]
      }
      lappend order $next
      dict set ::scan_arrival $next [pin_arrival "[$next getName]/CLK"]
      set net [[$next findITerm Q] getNet]
      if {[llength $order] > 20000} {
        flow_fail "scan chain $chain does not end"
      }
    }
    set last [lindex $order end]
    set remaining [lrange $order 1 end-1]
    set reordered [list [lindex $order 0]]
    while {[llength $remaining] > 0} {
      set from [lindex $reordered end]
      lassign [$from getLocation] fx fy
      set from_arrival [dict get $::scan_arrival $from]
      set best_cost  {}
      set best_index 0
      set index 0
      foreach inst [lrange $remaining 0 [expr {$::scan_window - 1}]] {
        lassign [$inst getLocation] x y
        set rise [expr {[dict get $::scan_arrival $inst] - $from_arrival - $::scan_rise_free}]
        set cost [expr {[microns [expr {abs($x - $fx) + abs($y - $fy)}]] + $::scan_rise_cost * max(0.0, $rise)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost  $cost
          set best_index $index
        }
        incr index
      }
      lappend reordered [lindex $remaining $best_index]
      set remaining [lreplace $remaining $best_index $best_index]
    }
    lappend reordered $last
    if {[llength $reordered] != [llength $order] || [llength [lsort -unique $reordered]] != [llength $order]} {
      flow_fail "scan chain $chain: reordering changed its registers"
    }
    set before [lmap total $before part [chain_metrics $order] {expr {$total + $part}}]
    set after  [lmap total $after  part [chain_metrics $reordered] {expr {$total + $part}}]
    # Each scan input goes straight to its new predecessor
    set previous $head
    foreach inst $reordered {
      set scan_input [$inst findITerm SCD]
      if {[$scan_input getNet] ne $previous} {
        $scan_input disconnect
        $scan_input connect $previous
      }
      set previous [[$inst findITerm Q] getNet]
    }
  }
  # Buffers of the old hops that now drive nothing go
  set removed 0
  set names [lsort -unique [lmap inst $buffers {$inst getName}]]
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach name $names {
      set inst   [[block] findInst $name]
      set output [[$inst findITerm X] getNet]
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set changed 1
      } else {
        lappend kept $name
      }
    }
    set names $kept
  }
  foreach {name figures} [list before $before after $after] {
    lassign $figures leaf_hops rises wire
    puts [format "scan order %s: %d hops between leaf nets, %d rising over 0.1 ns in clock arrival (slow), %.0f um between registers" \
      $name $leaf_hops $rises [microns $wire]]
  }
  puts "scan order: $removed buffers of old hops taken out"
}
scan_reorder
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# Hold is padded here only to 0.02 ns: the estimate of placement reads
# hold low, and each buffer put in on it stays. At 0.05 ns the second 1.4
# layout took 1,911 hold buffers (17,703 um2, over the area target with
# the rest), against 932 on the first, and ended with +0.077 ns of hold at
# sign-off; the routed stage pads to its own margin on extracted wires.
# With no margin here the later stages took more (1,221 and 465 against
# 932 and 395 in a trial on the layout of commit b87fc4d).
repair_timing -setup
repair_timing -hold -hold_margin 0.02
detailed_placement
connect_supplies

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_placement
check_macros
check_supplies
check_constraints $stage

estimate_parasitics -placement
report_stage_timing $stage
report_clock_skew > $report_dir/$stage.skew.rpt
report_design_area > $report_dir/$stage.area.rpt

save_stage $stage
