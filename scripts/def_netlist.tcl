# ============================================================================
# def_netlist.tcl   Netlist of a layout stage from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
}

read_def $::env(NETLIST_DEF)

# Supply pins are left out, as in the synthesized netlist
write_verilog $::env(NETLIST_OUT)
