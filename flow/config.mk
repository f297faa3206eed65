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

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core in um; the keep-out is the fuse bank with its halo
export DIE_AREA      = 0 0 2830 1890
export CORE_AREA     = 9.6 7.56 2820.0 1882.44
export FUSE_KEEPOUT  = 0 0 576 576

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
# Targets held by the floorplan check
# ----------------------------------------------------------------------------

# Standard cells and macros over the core less the keep-out, in percent
export UTILIZATION_TARGET    = 53.0
export UTILIZATION_TOLERANCE = 3.0

# ----------------------------------------------------------------------------
# Settings that key each stage
# ----------------------------------------------------------------------------

COMMON_SETTINGS     = FLOW_CONSTRAINTS FLOW_MODES SIGNAL_LAYERS
floorplan_settings  = DIE_AREA CORE_AREA FUSE_KEEPOUT
scan_settings       = SCAN_CHAINS SYNC_FIRST_STAGE
