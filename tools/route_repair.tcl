# ============================================================================
# route_repair.tcl   Routed repair by the layout tool's own command
# ============================================================================

# Repair on extracted parasitics, route again and undo rounds that lose.
# With recover set, the first round also gives back area where setup
# slack exceeds the margin by over 1% of the period.
proc routed_repair {setup_margin hold_margin extraction_rules recover} {
  set options [list \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules]]
  if {$recover} {
    lappend options -recover
  }
  repair_routed_timing {*}$options
}
