# ==========================================================================
# fws_1_4_revision.toml   Metal-only revision change of release 1.4
# ==========================================================================

# Release 1.4 draws the revision field of ID and the version field of
# IDCODE from tie cells, so that the metal and via layers alone can set a
# new revision. This copy of the 1.4 layout moves bit 1 of each field to its
# other tie (ID 0x46575303, IDCODE 0x3F5A5001) and is held to the 1.4
# layout in every layer below the first metal.
include = ["signoff/fws.limits.toml", "signoff/fws_constraints.toml"]
name    = "fws-1.4-revision"
design  = "design_1_3.json"

# make revision-test gives the folders of its own run
[vars]
layout   = "build/flow/filled"
revision = "build/revision"
netlist  = "build/synth"

[files]
synth = "$netlist/fws_top.v"
def   = "$revision/final.def"
gds   = "$revision/final.gds"

# --------------------------------------------------------------------------
# Frozen against release 1.4
# --------------------------------------------------------------------------

[frozen]
start  = "$layout/final.def"
keep   = ["base_layers"]
reason = "a new revision of the 1.4 block must be made with new metal and via masks alone: every cell, fill cell and front-end fill shape stays where the 1.4 layout has it, and only the wires of the two revision bits change"

# --------------------------------------------------------------------------
# Targets of the revision change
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

# The GDS carries the fill of the 1.4 layout
[decks]
density = true

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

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
