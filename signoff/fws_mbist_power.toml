# ==========================================================================
# fws_mbist_power.toml   Power and IR drop of the memory BIST run
# ==========================================================================

# The peak workload of the block is the full flush; this configuration
# measures the MBIST run on the same layout, to show that it stays below it.
# It runs at the core clock of release 1.3, 7.142 ns (140 MHz).

include = ["signoff/fws.limits.toml", "signoff/fws_constraints.toml"]
name    = "fws-mbist"
design  = "design_1_3.json"

[vars]
layout = "build/flow"
netlist = "build/synth"

[files]
synth = "$netlist/fws_top.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# The window is the BIST run itself, from the accepted start to the last
# status poll that read BUSY
[power]
workload = "test=mbist,period_ns=7.142"
mode     = "mbist"
from_ns  = "mbist_start_ns"
to_ns    = "mbist_end_ns"

[[mode]]
name = "func"
sdc  = ["constraints/fws_func.sdc"]
vars = { FWS_CLK_PERIOD = "7.142" }

[[mode]]
name = "shift"
sdc  = ["constraints/fws_shift.sdc"]
vars = { FWS_CLK_PERIOD = "7.142" }

[[mode]]
name = "mbist"
sdc  = ["constraints/fws_mbist.sdc"]
vars = { FWS_CLK_PERIOD = "7.142" }

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
