# ============================================================================
# synth.tcl   Synthesis of fws_top at the slow corner
# ============================================================================

lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The first file sets the units, so the cells go ahead of the macros
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads, and the cells that the kit's flow bars. Scan flip-flops are left to
# the layout flow, which swaps them in after the floorplan.
set_dont_use -quiet {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its name and stored value, so the sign-off
# and equivalence checks pair them one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top fws_top $rtl_files
link_design

# The clock gate and clock mux wrappers name their cell u_cell; these stay
# as written, also where an enable is constant
set_dont_touch [get_cells -hierarchical *.u_cell]

read_sdc -read_dir /opt/signoff $sdc_file

# The die pick is planned to end by 6.5 ns after placement. Left at the full
# period, synthesis spends that time on area, so the pick's own registers get
# a margin of their own here.
set_path_margin 1.6 -to [get_cells {u_die_arbiter.tokens* u_die_arbiter.pointer*}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Load enables become clock gates with a scan enable, which the gate takes
# from scan_en. Eight registers at most share a gate, the kit's fanout limit,
# so that layout builds no tree behind it.
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8

file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results                    > $out_dir/results.txt
report_estimate -path_count 4     > $out_dir/estimate.txt
foreach clock {clk pclk tck} {
  report_checks -group_path_count 10 -to [get_clocks $clock] > $out_dir/paths_$clock.txt
}
report_cell_usage -flat           > $out_dir/cells.txt
write_register_record -flat       $out_dir/registers.tsv
write_netlist                     $out_dir/fws_top.v
