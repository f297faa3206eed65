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

# A buffer at every port that switches, and fanout 8 from the library, which
# turns scan_en and the resets into buffer trees. Margins of 10% keep slew
# and load within the limits once the wires are extracted.
buffer_ports -buffer_cell sg13g2_buf_4

# Later repairs took single port buffers out again, so they are held, and
# strong enough that no repair needs to resize them
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [[$iterm getInst] getName]
    }
  }
}

repair_design -slew_margin 10 -cap_margin 10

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
