# ============================================================================
# finish.tcl   Final database, DEF and netlist for sign-off
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 8_route 1

check_placement
check_macros
check_supplies

# Sign-off reads the layout as DEF, and the netlist for simulation and the
# equivalence check carries the stitched chains and the tree
write_verilog $flow_dir/final.v
save_stage final
save_stage 9_final
