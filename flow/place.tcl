# ============================================================================
# place.tcl   Repair, legalization and placed timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_1_global

set stage 6_2_place

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Fanout 8 from the library turns scan_en and the resets into buffer trees
repair_design

detailed_placement
improve_placement
connect_supplies

estimate_parasitics -placement
repair_timing -setup
detailed_placement
connect_supplies

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement
check_macros
check_supplies
check_constraints $stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_stage_timing $stage
report_design_area > $report_dir/$stage.area.rpt
check_routability -report_file $report_dir/$stage.congestion.rpt \
  > $report_dir/$stage.routability.rpt

save_stage $stage
