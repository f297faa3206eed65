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
# The rules are the slow-corner copy that the wire model writes. The global
# route left 0.05 ns of hold margin, and the extraction here follows
# sign-off's to 5 ps, so repair starts only under 0.02 ns: at 0.05 it
# padded hundreds of ends that met.
set_extraction_rules_file $extraction_rules
repair_routed_timing -hold_margin 0.02 \
  -extract_args [list -ext_model_file $extraction_rules]
connect_supplies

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
