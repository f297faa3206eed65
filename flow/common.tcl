# ============================================================================
# common.tcl   Libraries, stage hand-over and flow checks
# ============================================================================

set platform   $::env(PLATFORM_DIR)
set flow_scripts [file dirname [file normalize [info script]]]
set flow_dir   $::env(FLOW_DIR)
set report_dir $flow_dir/reports

file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)
set flow_scenes {}

set macro_cells {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_libraries {} {
  global platform macro_cells

  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach cell $macro_cells {
    read_lef $platform/lef/$cell.lef
  }

  foreach corner {slow fast} {
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
  }
}

proc corner_libraries {corner} {
  global platform macro_cells
  set suffix  [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set macro   [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  set files [list $platform/lib/sg13g2_stdcell_$suffix.lib]
  foreach cell $macro_cells {
    lappend files $platform/lib/${cell}_$macro.lib
  }
  return $files
}

proc set_wire_values {} {
  global platform flow_scripts
  source $flow_scripts/wire_model.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS)
}

# Repairs add no clock gates, which only the RTL places, and no fill or decap
proc set_cell_rules {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
  set_dont_use {sg13g2_decap_* sg13g2_fill_*}
}

# ----------------------------------------------------------------------------
# Stage hand-over
# ----------------------------------------------------------------------------

# Every mode is timed at the slow and the fast corner, so that repairs see
# shift and MBIST hold as well as the functional paths
proc read_constraints {} {
  foreach mode $::env(FLOW_MODES) {
    check_sdc_names $mode $::env(FLOW_CONSTRAINTS)/fws_$mode.sdc
    foreach corner {slow fast} {
      if {[lsearch -exact $::flow_scenes ${mode}_$corner] < 0} {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        lappend ::flow_scenes ${mode}_$corner
      }
    }
  }
}

proc scenes {corner} {
  return [lmap mode $::env(FLOW_MODES) {string cat $mode _ $corner}]
}

# Behind the tree the constraints must be read once, with clock_tree_built
# set: port delays then count from the propagated clock, and a second
# reading in the same session would add to the ideal delays, not replace them
proc load_stage {name {tree_built 0}} {
  global flow_dir
  set ::clock_tree_built $tree_built
  read_libraries
  read_db $flow_dir/$name.odb
  read_constraints
  set_wire_values
  set_cell_rules
}

proc save_stage {name} {
  global flow_dir
  write_db  $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

set clock_ports {clk pclk tck}

# Cells that pass a clock on: tree buffers, the test clock muxes and the
# clock gates. Antenna diodes and data loads end there.
proc clock_stage_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_buf* $cell] && ![string match sg13g2_inv* $cell]
        && ![string match *_mux.u_cell [$inst getName]] && ![string match sg13g2_*lgcp* $cell]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs [$output getNet]
      }
    }
  }
  return $outputs
}

# The trunk runs from the clock pin to the first buffer level, the first
# stage whose output branches. A stage that only repeats the clock, such as
# a root buffer at the pin or a test clock mux, does not end it.
proc trunk_nets {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    flow_fail "clock port $port has no net"
  }
  set trunk [list [$bterm getNet]]
  while {[llength $trunk] <= 8} {
    set stages [clock_stage_outputs [lindex $trunk end]]
    if {[llength $stages] != 1} {
      break
    }
    set next [lindex $stages 0]
    if {[llength [clock_stage_outputs $next]] != 1} {
      break
    }
    lappend trunk $next
  }
  return $trunk
}

# Routing layers are a setting of the session, not of the database
proc set_trunk_layers {} {
  foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      set_net_routing -layers Metal4-Metal5 [get_nets [$net getName]]
    }
  }
}

# ----------------------------------------------------------------------------
# Checks that end a stage with an error
# ----------------------------------------------------------------------------

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

# Every object query of the constraints must match something. The queries
# are wrapped while the file is read, and an empty answer without -quiet is
# counted as a constraint that matches nothing.
proc check_sdc_names {mode sdc_file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::sdc_misses {}
  foreach query $queries {
    rename $query ::_flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::_flow_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc -mode $mode $sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::_flow_$query ::$query
  }
  if {$status} {
    flow_fail "constraints do not read: $message"
  }
  foreach miss $::sdc_misses {
    puts "FLOW-FAIL: constraint matches nothing: $miss"
  }
  if {[llength $::sdc_misses] > 0} {
    flow_fail "[llength $::sdc_misses] constraints match nothing"
  }
}

# Inputs that the RTL leaves unread drive nothing, and the timer lists them
# as unconstrained endpoints once the clocks are propagated; they are noted
# and not counted.
proc check_constraints {stage} {
  global report_dir
  set report $report_dir/$stage.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks \
    -loops > $report
  set gaps 0
  set unread {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    set item [string trim $line]
    if {$item eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
      continue
    }
    set port [[block] findBTerm $item]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT"
        && [llength [[$port getNet] getITerms]] == 0} {
      lappend unread $item
      continue
    }
    incr gaps
    puts "check_setup: $line"
  }
  close $stream
  if {[llength $unread] > 0} {
    puts "check_setup: [llength $unread] unread inputs left out: $unread"
  }
  if {$gaps > 0} {
    flow_fail "constraint gaps, see $report"
  }
}

# A legal macro is placed and fixed, lies inside the core on the
# manufacturing grid and clear of the keep-out, is only R0 or MX, and
# overlaps no other macro.
proc check_macros {} {
  lassign $::env(FUSE_KEEPOUT) keep_x0 keep_y0 keep_x1 keep_y1
  set core  [[block] getCoreArea]
  set grid  [expr {round(0.005 * [[block] getDbUnitsPerMicron])}]
  set boxes {}
  set faults 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      puts "FLOW-FAIL: macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MX}} {
      puts "FLOW-FAIL: macro $name is [$inst getOrient]"
      incr faults
    }
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      puts "FLOW-FAIL: macro $name leaves the core"
      incr faults
    }
    if {$llx < [dbu $keep_x1] && [dbu $keep_x0] < $urx && $lly < [dbu $keep_y1] && [dbu $keep_y0] < $ury} {
      puts "FLOW-FAIL: macro $name reaches into the keep-out"
      incr faults
    }
    if {$llx % $grid != 0 || $lly % $grid != 0} {
      puts "FLOW-FAIL: macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$llx < $ox1 && $ox0 < $urx && $lly < $oy1 && $oy0 < $ury} {
        puts "FLOW-FAIL: macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $llx $lly $urx $ury
  }
  if {$faults > 0} {
    flow_fail "$faults macro faults"
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Every supply pin sits on a supply net, and each supply net is one
# connected grid with its block pins. Before legalization the cells are not
# yet on their rails, so only the grid itself is checked then.
proc check_supplies {{stage placed}} {
  set faults 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set sig [[$iterm getMTerm] getSigType]
      if {$sig ne "POWER" && $sig ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $sig} {
        puts "FLOW-FAIL: [$inst getName]/[[$iterm getMTerm] getName] has no $sig net"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    flow_fail "$faults unconnected supply pins"
  }
  set mode [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$mode} message]} {
      flow_fail "supply $net is not one connected grid: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

# Setup is read at the slow corner and hold at both, since the macros' input
# hold binds at the slow one
proc report_stage_timing {stage} {
  global report_dir
  report_checks -path_delay max -scenes [scenes slow] -group_path_count 20 \
    -fields {slew capacitance fanout} -format full_clock_expanded \
    > $report_dir/$stage.setup.rpt
  report_checks -path_delay min -scenes [scenes fast] -group_path_count 10 \
    -format full_clock_expanded > $report_dir/$stage.hold_fast.rpt
  report_checks -path_delay min -scenes [scenes slow] -group_path_count 10 \
    -format full_clock_expanded > $report_dir/$stage.hold_slow.rpt
  report_failing_paths -format tsv -max_count 200 -file $report_dir/$stage.failing.tsv

  set summary [open $report_dir/$stage.timing.txt w]
  puts $summary [format "wns_ns  %.3f" [sta::worst_slack -max]]
  puts $summary [format "tns_ns  %.3f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_ns %.3f" [sta::worst_slack -min]]
  close $summary
  puts [exec cat $report_dir/$stage.timing.txt]
}
