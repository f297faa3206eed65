# ============================================================================
# config.mk   Layout flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

export PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export FLOW_DIR      ?= build/flow
export FLOW_NETLIST  ?= build/synth/fws_top.v
export FLOW_CONSTRAINTS ?= constraints
export FLOW_MODES       ?= func shift mbist
export FLOW_THREADS  ?= 8

# Core clock period in ns, read by the constraints: 7.142 (140 MHz) for the
# faster grade that this flow builds; 8.333 (120 MHz) is the base grade
export FWS_CLK_PERIOD ?= 7.142

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die in um, 3:2 and long east-west, at 53% utilization (specification,
# section 10.8); everything else in the floorplan is computed from it
export DIE_WIDTH   = 2910
export DIE_HEIGHT  = 1940

# The core keeps whole sites and rows inside the die edge
export CORE_AREA   := $(shell awk -v w=$(DIE_WIDTH) -v h=$(DIE_HEIGHT) \
                        'BEGIN { printf "9.6 7.56 %.2f %.2f", w - 10.0, h - 7.56 }')
export DIE_AREA     = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

# The fuse bank is a square of a fifth of the die width at the south-west
# corner, and its halo is kept free with it
export FUSE_HALO    = 10
export FUSE_KEEPOUT := $(shell awk -v w=$(DIE_WIDTH) -v halo=$(FUSE_HALO) \
                        'BEGIN { side = w / 5 + halo; printf "0 0 %g %g", side, side }')

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export SIGNAL_LAYERS    = Metal2-Metal5
export TOP_SIGNAL_LAYER = Metal5
export SUPPLY_LAYERS    = Metal1 Metal5 TopMetal1 TopMetal2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS      = 8
# No chain may end on the first stage of a synchronizer, named so in the RTL
export SYNC_FIRST_STAGE = stage1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every logic cell has a whole spare group within the reach (Manhattan, cell
# origins). The first places cover the logic, the pins and the free rows
# within SPARE_DILATE of either at a smaller radius; the group's cells span
# about 24 um by two rows round its place, which leaves 30 um of the reach
# to that spread, to the cover's 10 um bins and to later moves. The free
# rows near the logic take the buffers that the tree, port and hold repair
# put beside it. Cells that the tree and repair put farther off get groups
# of their own after the tree.
export SPARE_REACH  = 200
export SPARE_RADIUS = 170
export SPARE_DILATE = 40
# um beyond the cover's reach over which the spare top-up may move a cell
# toward its nearest group; 0 leaves every cell in place (flow/spare_topup.tcl)
export SPARE_MOVE   = 0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Doubled width and spacing on the clock trunks; 0 builds the same trees
# without the rule, to measure what it costs
export TRUNK_RULE       ?= 1

# Tree builder settings; an empty one leaves the builder's own choice. The
# slew aim at the registers' clock pins (slow corner) is 0.12 ns, against
# the builder's own 0.084 ns, which cost seven more levels and 1.1 ns of
# insertion delay. The 4x leaf buffer, sized down after the tree where the
# slew allows, drew less power than the builder's own choice.
export TREE_MAX_SLEW        ?= 0.12
export TREE_BUFFERS         ?=
export TREE_LEAF_BUFFER     ?= sg13g2_buf_4

# Doubled spacing on every clock net below the trunks
export CLOCK_SPACING_RULE   ?= 1
export TREE_BUFFER_DISTANCE ?=
export TREE_CLUSTER_SPAN    ?=

# Upper levels of the clk tree drawn from the sinks' places (flow/tree_top.tcl):
# taps, the trunk's repeater step in um, and the register spread in um
# beyond which a clock gate hangs on the centre. 0 taps leaves the whole tree
# to the builder, as released: with 24 taps the tree of the second 1.4
# placement came out later (3.119 against 2.969 ns of estimated mean arrival
# at slow), with 1,323 hold buffers at the tree stage against 346 and 16.9
# against 14.9 mW of estimated clock power (record of release 1.4,
# section 11)
export TREE_TAPS            ?= 0
export TREE_TRUNK_STEP      ?= 600
export TREE_EARLY_SPAN      ?= 300

# Clock gates at their registers before the tree (flow/cts.tcl): a gate whose
# registers spread over more than GATE_SPREAD um (x plus y) gets a copy for
# each part of them up to GATE_PART um; 0 leaves the gates as placed
export GATE_SPREAD          ?= 0
export GATE_PART            ?= 0

# ----------------------------------------------------------------------------
# Targets held by the floorplan check
# ----------------------------------------------------------------------------

# Standard cells and macros over the core less the keep-out, in percent, in
# the routed layout. The check reads the first placement, before repair, the
# trees and the clock gates' buffers, and adds what these took in the last
# routed layout.
export UTILIZATION_TARGET    = 53.0
export UTILIZATION_TOLERANCE = 1.5
export UTILIZATION_OFFSET   ?= 1.4

# ----------------------------------------------------------------------------
# Settings that key each stage
# ----------------------------------------------------------------------------

COMMON_SETTINGS     = FLOW_CONSTRAINTS FLOW_MODES SIGNAL_LAYERS FWS_CLK_PERIOD
floorplan_settings  = DIE_AREA CORE_AREA FUSE_KEEPOUT
scan_settings       = SCAN_CHAINS SYNC_FIRST_STAGE
spare_settings      = SPARE_REACH SPARE_RADIUS SPARE_DILATE FUSE_KEEPOUT
tree_settings       = TRUNK_RULE TREE_MAX_SLEW TREE_BUFFERS TREE_LEAF_BUFFER TREE_BUFFER_DISTANCE TREE_CLUSTER_SPAN TREE_TAPS TREE_TRUNK_STEP TREE_EARLY_SPAN GATE_SPREAD GATE_PART
