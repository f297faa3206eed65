# ==========================================================================
# fws.toml   Sign-off configuration of the flush write scheduler
# ==========================================================================

include = ["signoff/fws.limits.toml", "signoff/fws_constraints.toml"]
design  = "design.json"

# A release run reads a frozen copy of the layout: -D layout=build/release
[vars]
layout = "build/flow"
netlist = "build/synth"

[files]
synth = "$netlist/fws_top.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fws_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fws_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/fws_mbist.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
