# ==========================================================================
# fws_eco.toml   Sign-off configuration of the release 1.1 ECO
# ==========================================================================

# The ECO starts from the release 1.0 routed layout, which make rebuilds
# from the frozen RTL and scripts. It puts decap cells into the rows'
# filler sites and adds fill; no other cell and no signal wire changes.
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
keep   = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "an ECO on the released layout that moves no cell: the filler sites take decap cells, for the kit's Activ density minimum, and the GDS is filled; base_layers is left out since the filler sites change"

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
