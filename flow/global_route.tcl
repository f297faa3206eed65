# ============================================================================
# global_route.tcl   Global routing, repair, antennas and fill
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 7_2_spares 1

set stage 8_1_global

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# No capacity is held back on any layer: each cut tried (up to 0.65 on
# Metal2) left the global route over its adjusted capacity on 870 to 4,400
# gcell edges, and the detailed route closes clean without one.
set_global_routing_layer_adjustment Metal2-$::env(TOP_SIGNAL_LAYER) 0.0

# The clock trunks keep to Metal4 and Metal5 with their doubled rule
set_trunk_layers

# No -allow_congestion: a route that ends with overflow stops the stage, and
# no wire may leave the tracks to make room
global_route -keep_to_tracks -congestion_report_file $report_dir/$stage.congestion.rpt

# Global routes detour round the macros, and some nets grow past the slew
# and load limits that placement met
estimate_parasitics -global_routing
repair_design
repair_timing -setup
# Hold is repaired here where it fails on the global routes' estimate, with
# no margin: the routed stage pads to its own margin on extracted wires,
# and buffers put in on this estimate stay. Padded to 0.035 ns here, the
# layout of commit b87fc4d took 878 hold buffers at this stage and 339 at
# the routed one (1,680 in all, with the cell area over its target); with
# no margin here and 0.03 ns at the routed stage, the same tree took 932
# and 395, and the routed layout came out 5,851 um2 smaller by the cells'
# outlines, most of it in the setup and load repair of this stage, which
# moves by that much with small changes (record of release 1.4, section 11)
repair_timing -hold -hold_margin 0.0
detailed_placement
connect_supplies
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
connect_supplies

# Each incremental route moves nets round the congestion that new cells
# leave, and a weak driver can then end on a long detour: on the draw of
# commit 340f3a9 a 1x buffer on a read mux net ended on 0.41 pF and 2.6 ns
# of slew (-0.42 ns). Sizing alone mends it without new nets to route.
estimate_parasitics -global_routing
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
detailed_placement
connect_supplies
global_route -start_incremental
global_route -end_incremental

# Fill cells only: the kit's decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

# ----------------------------------------------------------------------------
# Gate to detailed routing
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set global_wns [sta::worst_slack -max]
set global_hold [sta::worst_slack -min]
puts [format "global route: wns %.3f ns, hold %.3f ns" $global_wns $global_hold]

# Detailed routing takes most of the run, so it starts only on a clean global
# route with timing within 2% of the core period
report_stage_timing $stage
report_design_area > $report_dir/$stage.area.rpt
if {$global_wns < -0.17 || $global_hold < -0.05} {
  save_stage ${stage}_rejected
  flow_fail "timing at global route is too far from met for detailed routing"
}

check_macros
check_supplies
save_stage $stage

