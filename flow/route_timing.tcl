# ============================================================================
# route_timing.tcl   Routed setup and hold with one corner loaded
# ============================================================================

# The stage sessions hold every mode and both corners together, for repair
# in all of them. An input port whose delay counts from a register's clock
# pin then reads that pin's latency pessimistically: on the layout of
# commit 6406b44 the route stage read +0.485 ns, on a channel's ready input
# to a clock gate in mbist, where this script, with one mode and the slow
# corner, reads +0.636 ns, against the sign-off's +0.645 ns. The sign-off
# times one mode and corner at a time, so the flow's routed figure for the
# comparison with it comes from one session of this script for each mode:
# the routed database, one corner's libraries and the flow's own
# extraction.

source [file join [file dirname [info script]] common.tcl]

set corner $::env(ROUTE_TIMING_CORNER)
set mode   $::env(ROUTE_TIMING_MODE)
set ::clock_tree_built 1

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $macro_cells {
  read_lef $platform/lef/$cell.lef
}
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $flow_dir/8_route.odb
check_sdc_names $mode $::env(FLOW_CONSTRAINTS)/fws_$mode.sdc
define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
set_wire_values
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing -ext_model_file $extraction_rules

set summary [open $report_dir/8_route.${mode}_$corner.timing.txt w]
puts $summary [format "%-6s %-6s wns_ns %.3f hold_ns %.3f" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
close $summary
