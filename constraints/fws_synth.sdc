# ============================================================================
# fws_synth.sdc   Synthesis constraints with timed reset ports
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/fws_clocks.sdc

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $constraints/fws_environment.sdc

set apb_clock   pclk
set tap_clock   tck
set tdo_budget  22.0
set test_budget 3.3
source $constraints/fws_ports.sdc
source $constraints/fws_crossings.sdc

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Synthesis turns a register's load enable into a clock gate only where the
# register's clear is timed. Through the test bypass the reset ports reach
# every clear, and the maximum delay of the functional constraints leaves
# them untimed there, so here each is timed as an input of its own clock. The
# layout and sign-off keep the functional constraints.
set core_reset [at_mean_arrival clk]
set_input_delay {*}$core_reset -max 0.0 [get_ports rst_n]
set apb_reset [at_mean_arrival pclk]
set_input_delay {*}$apb_reset -max 0.0 [get_ports presetn]
set tap_reset [at_mean_arrival tck]
set_input_delay {*}$tap_reset -max 0.0 [get_ports trst_n]
