# ==========================================================================
# fws.toml   Sign-off configuration of the flush write scheduler
# ==========================================================================

include = ["signoff/fws.limits.toml", "signoff/fws_constraints.toml"]
design  = "design.json"

[files]
synth = "build/synth/fws_top.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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
