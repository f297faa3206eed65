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
# repair padded hundreds of ends that met.
repair_routed_timing -hold_margin 0.03 \
  -extract_args [list -ext_model_file $extraction_rules]
connect_supplies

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
