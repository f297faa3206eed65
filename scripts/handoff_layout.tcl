# ============================================================================
# handoff_layout.tcl   Kit views and layout for the hand-off sessions
# ============================================================================

set platform $::env(PLATFORM_DIR)

set macro_cells {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# The macros' fast view is characterized at -55 C, where the cells' is at -40 C
proc corner_libraries {corner} {
  global platform macro_cells
  set files [list $platform/lib/sg13g2_stdcell_$corner.lib]
  foreach cell $macro_cells {
    lappend files $platform/lib/${cell}_[string map {m40C m55C} $corner].lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A release copy holds the DEF alone, so every session reads it with the
# kit's LEFs
proc read_layout {def} {
  global platform macro_cells
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach cell $macro_cells {
    read_lef $platform/lef/$cell.lef
  }
  read_def $def
}
