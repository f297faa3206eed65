# ============================================================================
# fws_func.sdc   Functional-mode constraints
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/fws_clocks.sdc

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

# Test clock muxes pass pclk and tck, and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# Scan flip-flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports, resets and crossings
# ----------------------------------------------------------------------------

source $constraints/fws_environment.sdc

set apb_clock   pclk
set tap_clock   tck
set tdo_budget  22.0
set test_budget 3.3
source $constraints/fws_ports.sdc
source $constraints/fws_resets.sdc

source $constraints/fws_crossings.sdc
