# ============================================================================
# handoff_sdc.tcl   Stand-alone constraints of one mode
# ============================================================================

source scripts/handoff_layout.tcl

set mode    $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics of every corner
# ----------------------------------------------------------------------------

foreach corner $corners {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}
read_layout $::env(HANDOFF_DEF)
foreach corner $corners {
  read_spef -name $corner $::env(HANDOFF_SPEF_DIR)/$corner.spef
}

set_mode $mode
foreach corner $corners {
  define_scene $corner -mode $mode -liberty [corner_libraries $corner] -spef $corner
}

# ----------------------------------------------------------------------------
# Constraints against the routed tree
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival.
# With every corner loaded, that register is the one nearest the mean at all
# of them, so one file serves each corner.
set ::clock_tree_built 1
read_sdc -mode $mode constraints/fws_$mode.sdc

set written $::env(HANDOFF_SDC).written
write_sdc $written

# The writer names the first library loaded (the slow one) on every driving
# cell, which a session at another corner does not have, so the name is
# dropped and the cell is found in whichever library is loaded.
set stream [open $written]
set text [read $stream]
close $stream
set count [regsub -all -- {-library \S+ } $text {} text]
puts "library names dropped from driving cells: $count"
set stream [open $::env(HANDOFF_SDC) w]
puts -nonewline $stream $text
close $stream
file delete $written
