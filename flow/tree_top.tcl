# ============================================================================
# tree_top.tcl   Upper levels of the clk tree from the floorplan and the sinks
# ============================================================================

# Sourced by cts.tcl before the tree builder runs, where TREE_TAPS is over
# 0; the release leaves it at 0, and flow/config.mk gives the trial's
# result. The builder, left to itself, grows the clk tree from the pin by
# halves, and its levels follow small changes of placement: on the first
# 1.4 placement it made 11 levels with 1.95 to 2.13 ns of its own latency,
# on the second, which differed in the spare groups alone, 13 levels with
# 2.56 to 2.71 ns, and balanced every register to that. Here the upper
# levels are drawn from the sinks' places instead, and the builder makes
# only the trees below the taps.
#
# The sinks of clk (registers, clock gates, the test clock muxes, the spare
# registers) fall into TREE_TAPS regions by weighted k-means on their places,
# each gate weighing as the registers behind it. Each region gets a 16x tap
# buffer at its centre. The taps are joined by halves of equal weight from
# one 16x centre buffer at the centre of all regions: each half takes a 16x
# buffer at the centre of its taps, down to groups of at most three taps,
# whose buffer drives them directly. The root buffer at the pin drives the
# centre, through 16x repeaters every TREE_TRUNK_STEP um. A clock gate whose
# registers spread over more than TREE_EARLY_SPAN um from their centre (the
# page table's gates reach 1,000 um) hangs on the centre's net. The builder
# then builds a tree on each tap's net and behind each clock gate and test
# clock mux, and the pclk and tck trees as before.

set tap_count   $::env(TREE_TAPS)
set trunk_step  $::env(TREE_TRUNK_STEP)
set top_master  [[ord::get_db] findMaster sg13g2_buf_16]

# Registers behind a clock gate, through further gates and buffers
proc gated_weight {inst} {
  set weight 0
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 1
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match sg13g2_slgcp* [[$load getMaster] getName]]} {
      incr weight [gated_weight $load]
    } else {
      incr weight
    }
  }
  return [expr {max(1, $weight)}]
}

# Weighted k-means; points are {x y weight item}, in microns. Returns
# {{centre_x centre_y} members} for each non-empty group.
proc kmeans {points count rounds} {
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    set point [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [list [lindex $point 0] [lindex $point 1]]
  }
  set assigned {}
  for {set round 0} {$round < $rounds} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0.0}]
    set assigned {}
    foreach point $points {
      lassign $point x y weight
      set best 0
      set best_distance {}
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lappend assigned $best
      lassign [lindex $sums $best] sx sy sw
      lset sums $best [list [expr {$sx + $x * $weight}] [expr {$sy + $y * $weight}] [expr {$sw + $weight}]]
    }
    set moved 0.0
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sums $i] sx sy sw
      if {$sw > 0} {
        lassign [lindex $centres $i] cx cy
        set nx [expr {$sx / $sw}]
        set ny [expr {$sy / $sw}]
        set moved [expr {max($moved, abs($nx - $cx) + abs($ny - $cy))}]
        lset centres $i [list $nx $ny]
      }
    }
    if {$moved < 1.0} {
      break
    }
  }
  set members [dict create]
  foreach point $points group $assigned {
    dict lappend members $group $point
  }
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    if {[dict exists $members $i]} {
      lappend result [list [lindex $centres $i] [dict get $members $i]]
    }
  }
  return $result
}

set top_index 0
proc top_buffer {x y input} {
  set name clktop_$::top_index
  incr ::top_index
  set inst [odb::dbInst_create [block] $::top_master $name]
  set net  [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Taps, each {x y weight net}, joined by halves below a driver at their centre
proc join_taps {taps input} {
  set weight 0.0
  set sx 0.0
  set sy 0.0
  foreach tap $taps {
    lassign $tap x y w
    set sx [expr {$sx + $x * $w}]
    set sy [expr {$sy + $y * $w}]
    set weight [expr {$weight + $w}]
  }
  set net [top_buffer [expr {$sx / $weight}] [expr {$sy / $weight}] $input]
  if {[llength $taps] <= 3} {
    foreach tap $taps {
      set tap_net [lindex $tap 3]
      set tap_buffer [[lindex [$tap_net getITerms] 0] getInst]
      foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tap_buffer [$iterm getInst]
        }
      }
      [$tap_buffer findITerm A] connect $net
    }
    return
  }
  foreach half [split_taps $taps] {
    join_taps $half $net
  }
}

# Two halves of equal weight, split across the longer side of their box
proc split_taps {taps} {
  set xs [lmap tap $taps {lindex $tap 0}]
  set ys [lmap tap $taps {lindex $tap 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $taps]
  set total 0.0
  foreach tap $sorted {
    set total [expr {$total + [lindex $tap 2]}]
  }
  set first {}
  set sum 0.0
  foreach tap $sorted {
    if {[llength $first] > 0 && $sum + [lindex $tap 2] / 2.0 > $total / 2.0} {
      break
    }
    lappend first $tap
    set sum [expr {$sum + [lindex $tap 2]}]
  }
  if {[llength $first] == [llength $sorted]} {
    set first [lrange $sorted 0 end-1]
  }
  return [list $first [lrange $sorted [llength $first] end]]
}

# Largest way (Manhattan, um) from a gate's registers' centre to one of them
proc gated_span {inst} {
  set places {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend places [list [microns $x] [microns $y]]
    }
  }
  if {[llength $places] == 0} {
    return 0.0
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / [llength $places]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / [llength $places]}]
  set span 0.0
  foreach p $places {
    set span [expr {max($span, abs([lindex $p 0] - $cx) + abs([lindex $p 1] - $cy))}]
  }
  return $span
}

set clk_net [[[block] findBTerm clk] getNet]
set points {}
set early_gates {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set weight 1
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set weight [gated_weight $inst]
    if {[gated_span $inst] > $::env(TREE_EARLY_SPAN)} {
      lappend early_gates $iterm
      continue
    }
  }
  lassign [$inst getLocation] x y
  lappend points [list [microns $x] [microns $y] $weight $iterm]
}
puts "tree top: [llength $points] sinks of clk, [llength $early_gates] clock gates whose registers spread wider than $::env(TREE_EARLY_SPAN) um"

# Regions and their tap buffers
set taps {}
set tap_nets {}
foreach region [kmeans $points $tap_count 40] {
  lassign $region centre members
  lassign $centre x y
  set tap_inst [odb::dbInst_create [block] $top_master clktap_[llength $taps]]
  set tap_net  [odb::dbNet_create [block] clktap_[llength $taps]_net]
  $tap_net setSigType CLOCK
  [$tap_inst findITerm X] connect $tap_net
  $tap_inst setLocation [dbu $x] [dbu $y]
  $tap_inst setPlacementStatus PLACED
  set weight 0
  foreach member $members {
    set iterm [lindex $member 3]
    $iterm disconnect
    $iterm connect $tap_net
    incr weight [lindex $member 2]
  }
  lappend taps [list $x $y $weight $tap_net]
  lappend tap_nets [$tap_net getName]
  puts [format "tree top: tap %d at (%.0f, %.0f) um, %d sinks, weight %d" \
    [expr {[llength $taps] - 1}] $x $y [llength $members] $weight]
}

# Root at the pin, repeaters along the trunk, the centre and its halves
set root_net [odb::dbNet_create [block] clktop_root_net]
$root_net setSigType CLOCK
set root [odb::dbInst_create [block] $top_master clktop_root]
[$root findITerm A] connect $clk_net
[$root findITerm X] connect $root_net
set pin_box [lindex [[lindex [[[block] findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [$pin_box yMin]]
$root setLocation [dbu $pin_x] [dbu [expr {max($pin_y, [microns [[[block] getCoreArea] yMin]])}]]
$root setPlacementStatus PLACED

set sx 0.0
set sy 0.0
set sw 0.0
foreach tap $taps {
  lassign $tap x y w
  set sx [expr {$sx + $x * $w}]
  set sy [expr {$sy + $y * $w}]
  set sw [expr {$sw + $w}]
}
set centre_x [expr {$sx / $sw}]
set centre_y [expr {$sy / $sw}]
set trunk_length [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
set steps [expr {int(ceil($trunk_length / $trunk_step)) - 1}]
set input $root_net
for {set i 1} {$i <= $steps} {incr i} {
  set f [expr {double($i) / ($steps + 1)}]
  set input [top_buffer [expr {$pin_x + $f * ($centre_x - $pin_x)}] \
                        [expr {$pin_y + $f * ($centre_y - $pin_y)}] $input]
}
puts [format "tree top: centre at (%.0f, %.0f) um, trunk %.0f um with %d repeaters" \
  $centre_x $centre_y $trunk_length $steps]
join_taps $taps $input

# Gates whose registers spread far need a deep tree behind them; they hang
# on the centre's net, so that their registers come no later than the rest
set centre_net {}
foreach iterm [$input getITerms] {
  if {[$iterm isInputSignal]} {
    set centre_net [[[$iterm getInst] findITerm X] getNet]
  }
}
foreach iterm $early_gates {
  $iterm disconnect
  $iterm connect $centre_net
}
detailed_placement
connect_supplies

# Nets that the builder is to build: the taps, the nets behind the clock
# gates and the test clock muxes, and the other clocks' pins
set build_nets $tap_nets
foreach inst [[block] getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $cell]} {
    set output [$inst findITerm GCLK]
  } elseif {[string match *_mux.u_cell [$inst getName]]} {
    set output [$inst findITerm X]
  } else {
    continue
  }
  if {[$output getNet] ne "NULL"} {
    lappend build_nets [[$output getNet] getName]
  }
}
foreach port {pclk tck} {
  lappend build_nets [[[[block] findBTerm $port] getNet] getName]
}
puts "tree top: [expr {$::top_index}] upper buffers, [llength $tap_nets] taps, [llength $build_nets] nets for the builder"
