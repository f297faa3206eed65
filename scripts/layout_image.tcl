# ============================================================================
# layout_image.tcl   Picture of a layout from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$cell.lef
}
read_def $::env(IMAGE_DEF)

proc draw_layout {} {
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  foreach layer $::env(IMAGE_HIDE) {
    gui::set_display_controls "Layers/$layer" visible false
  }
  if {[info exists ::env(IMAGE_HIGHLIGHT)] && $::env(IMAGE_HIGHLIGHT) ne ""} {
    select -type Inst -name $::env(IMAGE_HIGHLIGHT) -highlight 0
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}

# Offscreen, the picture is drawn only from inside a shown window
gui::show draw_layout false
