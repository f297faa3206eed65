# ============================================================================
# handoff.tcl   Abstract and timing view of the final layout
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(HANDOFF_CORNER)
set out      $::env(HANDOFF_DIR)
set macro_corner [string map {m40C m55C} $corner]

# ----------------------------------------------------------------------------
# Libraries and layout of one corner
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/${macro}_$macro_corner.lib
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib

read_db $::env(HANDOFF_ODB)

# The top drives the pins with its own cells, so the view must not carry
# this level's assumed port driver in every arc: the constraints are read
# with set_driving_cell turned into a no-op
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source constraints/fws_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

if {[file exists $::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
} else {
  puts "HANDOFF-NOTE no extracted parasitics at $::env(HANDOFF_SPEF), wires estimated"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name fws_top_$corner $out/fws_top_$corner.lib

if {$corner eq "typ_1p20V_25C"} {
  write_abstract_lef -bloat_occupied_layers $out/fws_top.lef
}
