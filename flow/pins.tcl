# ============================================================================
# pins.tcl   Ports by interface and edge
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_macros

# Spreads the ports that match the patterns evenly along one stretch of an
# edge, in pattern order and bus order, from the first coordinate to the
# second.
proc place_edge_pins {patterns edge layer from to} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  set count [llength $names]
  set step  [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set die   [[block] getDieArea]
  set x_max [microns [$die xMax]]
  set y_max [microns [$die yMax]]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list $x_max $along] }
      south { set location [list $along 0.0] }
      north { set location [list $along $y_max] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -force_to_die_boundary
    incr index
  }
  return $count
}

# ----------------------------------------------------------------------------
# West edge, cache controller
# ----------------------------------------------------------------------------

# North to south above the keep-out, write-back first
place_edge_pins {cache_commit_* cache_refetch_* cache_dirty_* cache_wb_*} \
  west Metal3 600.0 1860.0

# ----------------------------------------------------------------------------
# East edge, channel sequencers
# ----------------------------------------------------------------------------

# One stretch for each channel, channel 0 in the south, beside its engine
set channel_stretch 330.0
set channel_gap      20.0
set channel_base    420.0

for {set channel 0} {$channel < 4} {incr channel} {
  set from [expr {$channel_base + $channel * ($channel_stretch + $channel_gap)}]
  place_edge_pins [list chan${channel}_cmd_* chan${channel}_data_* chan${channel}_sts_*] \
    east Metal3 $from [expr {$from + $channel_stretch}]
}

# ----------------------------------------------------------------------------
# North-east corner, TAP and APB
# ----------------------------------------------------------------------------

place_edge_pins {tck trst_n tms tdi tdo p* irq} north Metal2 2400.0 2810.0

# ----------------------------------------------------------------------------
# South edge, clock, reset and test
# ----------------------------------------------------------------------------

# The clock enters just east of the descriptor macros, below the first
# level of its tree in the south band
place_edge_pins {clk} south Metal4 1856.0 1856.0
place_edge_pins {rst_n test_mode scan_en scan_in* scan_out*} \
  south Metal2 1880.0 2100.0

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  flow_fail "ports without a pin: $unplaced"
}

save_stage 3_pins
