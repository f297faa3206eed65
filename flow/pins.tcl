# ============================================================================
# pins.tcl   Ports by interface and edge
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_macros

# Spreads the ports that match the patterns evenly along one stretch of an
# edge, in pattern order and bus order, from the first coordinate to the
# second, leaving out the ports named in skip.
proc place_edge_pins {patterns edge layer from to {skip {}}} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      if {[get_full_name $port] ni $skip} {
        lappend matched [get_full_name $port]
      }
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

set die         [[block] getDieArea]
set die_width   [microns [$die xMax]]
set die_height  [microns [$die yMax]]
lassign $::env(FUSE_KEEPOUT) keep_x0 keep_y0 keep_x1 keep_y1
set edge_margin 30.0

# ----------------------------------------------------------------------------
# West edge, cache controller
# ----------------------------------------------------------------------------

# North to south above the keep-out, write-back first
place_edge_pins {cache_commit_* cache_refetch_* cache_dirty_* cache_wb_*} \
  west Metal3 [expr {$keep_y1 + 24.0}] [expr {$die_height - $edge_margin}]

# ----------------------------------------------------------------------------
# East edge, channel sequencers
# ----------------------------------------------------------------------------

# One stretch for each channel, channel 0 in the south beside its engine,
# channel 3 level with the upper spine
set channel_gap  20.0
set channel_base [expr {round(0.22 * $die_height)}]
set channel_top  [expr {$die_height - 3 * $edge_margin}]
set channel_stretch [expr {($channel_top - $channel_base - 3 * $channel_gap) / 4.0}]

for {set channel 0} {$channel < 4} {incr channel} {
  set from [expr {$channel_base + $channel * ($channel_stretch + $channel_gap)}]
  place_edge_pins [list chan${channel}_cmd_* chan${channel}_data_* chan${channel}_sts_*] \
    east Metal3 $from [expr {$from + $channel_stretch}]
}

# ----------------------------------------------------------------------------
# North-east corner, TAP and APB
# ----------------------------------------------------------------------------

# The two clocks come in on Metal4 at the east end, over the east band,
# where their root buffers can stand right at the pins
set north_span 410.0
place_edge_pins {trst_n tms tdi tdo p* irq} north Metal2 \
  [expr {$die_width - 20.0 - $north_span}] [expr {$die_width - 60.0}] {pclk tck}
foreach {port offset} {tck 45.0 pclk 25.0} {
  set x [expr {round(($die_width - $offset) / 0.48) * 0.48}]
  place_edge_pins [list $port] north Metal4 $x $x
}

# ----------------------------------------------------------------------------
# South edge, clock, reset and test
# ----------------------------------------------------------------------------

# The clock enters just east of the descriptor macros, where the south band
# has Metal4 and Metal5 to spare for its trunk
set desc_east 0.0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    set desc_east [expr {max($desc_east, [microns [[$inst getBBox] xMax]])}]
  }
}
set clock_x [expr {round(($desc_east + 7.0) / 0.48) * 0.48}]
place_edge_pins {clk} south Metal4 $clock_x $clock_x
place_edge_pins {rst_n test_mode scan_en scan_in* scan_out*} \
  south Metal2 [expr {$clock_x + 24.0}] [expr {$clock_x + 244.0}]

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
