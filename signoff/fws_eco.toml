# ==========================================================================
# fws_eco.toml   Sign-off configuration of the release 1.1 ECO
# ==========================================================================

# The ECO starts from the release 1.0 routed layout, which make rebuilds
# from the frozen RTL and scripts, and changes only metal
include = ["signoff/fws.limits.toml", "signoff/fws_constraints.toml"]
name    = "fws-eco"
design  = "design.json"

[vars]
layout  = "build/flow/eco"
start   = "build/flow"
netlist = "build/synth"

[files]
synth = "$netlist/fws_top.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# --------------------------------------------------------------------------
# Frozen against release 1.0
# --------------------------------------------------------------------------

[frozen]
start  = "$start/final.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO on the released layout: trunk neighbours are routed again and the GDS is filled"

# --------------------------------------------------------------------------
# Goals of the ECO
# --------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# --------------------------------------------------------------------------
# Decks
# --------------------------------------------------------------------------

# The delivered GDS carries the kit's fill, so its density rules run
[decks]
density = true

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
