# ============================================================================
# global_place.tcl   First global placement and scan stitching
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_grid

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The cells fill about a fifth of the room that macros and keep-out leave.
# A target density above that keeps each slice at its bank's pins and the
# engines at the east edge, instead of spreading them over the whole core.
set place_density 0.60

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Read capture registers at the macro pins
# ----------------------------------------------------------------------------

# Each macro output goes straight into its capture register. The placer
# left these registers up to 150 um from their pins, and repair then put a
# buffer of 0.2 ns into the read path, the tightest in the design. Every
# register that a DOUT pin drives moves beside that pin on the spine side,
# and buffers between the two are taken out.
set capture_gap 3.0
set moved       0
set removed     {}
set captures    {}
foreach macro [[block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    while {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      lappend removed [$buffer getName]
      set loads [lsearch -all -inline -not -exact [[[$buffer findITerm X] getNet] getITerms] [$buffer findITerm X]]
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"
        || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set flop [[lindex $loads 0] getInst]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] <= [$macro_box yMin]} {
      set y [expr {[$macro_box yMin] - [dbu $capture_gap] - [[$flop getMaster] getHeight]}]
    } else {
      set y [expr {[$macro_box yMax] + [dbu $capture_gap]}]
    }
    $flop setLocation $x $y
    lappend captures [$flop findITerm D]
    incr moved
  }
}
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
puts "capture registers: $moved moved to their pins, [llength $removed] buffers taken out"

# The macros' Liberty limits the read data to 0.064 fF, which no load meets,
# so repair put a buffer back on every such net. The 3 um to the register
# need none, and these nets are held as they are.
foreach capture $captures {
  set_dont_touch [get_nets [[$capture getNet] getName]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chain_count  $::env(SCAN_CHAINS)
set strip_height 30.0

set sync_first_stage $::env(SYNC_FIRST_STAGE)

set flops    {}
set falling  {}
foreach inst [[block] getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set driver    [$clock_net getFirstOutput]
  lassign [$inst getLocation] x y
  set entry [list $inst [microns $x] [microns $y]]
  if {$driver ne "NULL" && [string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} {
    lappend falling $entry
  } else {
    lappend flops $entry
  }
}

set total [expr {[llength $flops] + [llength $falling]}]
if {[llength $falling] > $chain_count} {
  flow_fail "[llength $falling] falling-edge flip-flops, more than one per chain"
}

# Chains take equal shares of the flip-flops, in eight bands from west to
# east. A falling-edge flip-flop ends the chain of its band.
set flops [lsort -real -index 1 $flops]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set die_width [microns [[[block] getDieArea] xMax]]
set tails [lrepeat $chain_count {}]
foreach entry [lsort -real -index 1 $falling] {
  set chain [expr {min($chain_count - 1, int([lindex $entry 1] / $die_width * $chain_count))}]
  while {[llength [lindex $tails $chain]] > 0} {
    set chain [expr {($chain + 1) % $chain_count}]
  }
  lset tails $chain [list $entry]
}

# Within a band the chain runs through strips of rows from south to north,
# alternately eastwards and westwards.
proc strip_order {entries strip_height} {
  set keyed {}
  foreach entry $entries {
    set strip [expr {int([lindex $entry 2] / $strip_height)}]
    set along [expr {$strip % 2 == 0 ? [lindex $entry 1] : -[lindex $entry 1]}]
    lappend keyed [list $strip $along $entry]
  }
  set ordered {}
  foreach item [lsort -command compare_strip $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc compare_strip {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
}

proc is_sync_first {entry} {
  return [string match *$::sync_first_stage* [[lindex $entry 0] getName]]
}

# The scan outputs are timed against clk, so a chain that ends on a pclk or
# tck register makes a crossing at its port. The clock is traced back
# through buffers, inverters and clock gates: a core register reaches the clk
# pin, the others meet their test clock mux first.
proc on_core_clock {entry} {
  set net [[[lindex $entry 0] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [[[$driver getInst] getMaster] getName]
    switch -glob $cell {
      sg13g2_buf*   -
      sg13g2_inv*   { set input A }
      sg13g2_slgcp* -
      sg13g2_lgcp*  { set input CLK }
      default       { return 0 }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return 0
}

# A driver whose outputs drive nothing any more goes, with its own dead
# drivers, such as the tie and buffers that held a scan output low.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

set scan_en  [[[block] findBTerm scan_en] getNet]
set and_cell [[ord::get_db] findMaster sg13g2_and2_1]

set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tail  [lindex $tails $chain]
  set count [expr {[lindex $sizes $chain] - [llength $tail]}]
  set body  [lrange $flops $start [expr {$start + $count - 1}]]
  incr start $count
  set order [concat [strip_order $body $strip_height] $tail]

  # End on a core register that is no synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap > 0 && [llength $tail] == 0
         && ([is_sync_first [lindex $order $swap]] || ![on_core_clock [lindex $order $swap]])} {
    incr swap -1
  }
  if {$swap != $last} {
    set moved [lindex $order $swap]
    set order [lreplace $order $swap $swap]
    lappend order $moved
  }

  set previous [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  # The scan output passes an AND with scan_en, so it rests at 0 outside
  # shift: the last register may hold read data that is unknown after reset,
  # and may be clocked by tck
  set last_flop [lindex [lindex $order end] 0]
  set gate [odb::dbInst_create [block] $and_cell scan_out_gate_$chain]
  set gated [odb::dbNet_create [block] scan_out_gated_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_en
  [$gate findITerm X] connect $gated
  $gate setLocation {*}[$last_flop getLocation]
  $gate setPlacementStatus PLACED

  set port    [[block] findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $gated
  remove_dead_drivers $old_net

  puts [format "chain %d: %5d flip-flops, ends on %s" $chain [llength $order] \
    [[lindex [lindex $order end] 0] getName]]
}

# Legal sites for the cells, so that every rail and keep-out check holds here
detailed_placement
connect_supplies

check_placement
check_macros
check_supplies
check_constraints 6_1_global
save_stage 6_1_global
