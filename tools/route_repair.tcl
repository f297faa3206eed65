# ============================================================================
# route_repair.tcl   Routed repair by the layout tool's own command
# ============================================================================

# Repair on extracted parasitics, route again and undo rounds that lose
proc routed_repair {setup_margin hold_margin extraction_rules} {
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules]
}
