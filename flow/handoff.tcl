# ============================================================================
# handoff.tcl   Timing model of the layout at one corner and mode
# ============================================================================

source scripts/handoff_layout.tcl

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics of one corner
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_layout $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints without the port driver
# ----------------------------------------------------------------------------

# The top drives the pins with its own cells, so the model must not carry
# this level's assumed driver in every arc. set_driving_cell does nothing
# while the constraints are read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/fws_$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name fws_top_${mode}_$corner -cell_name fws_top \
  $::env(HANDOFF_LIB)
