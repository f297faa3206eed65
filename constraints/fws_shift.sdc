# ============================================================================
# fws_shift.sdc   Scan shift and capture constraints
# ============================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------

# The test clock muxes put every flip-flop on clk, so pclk and tck are not
# clocks in this mode
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

# Test clock muxes select clk and the reset synchronizers are bypassed.
# scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source $constraints/fws_environment.sdc

# tdo is launched on the falling edge of clk here, and the tester samples it
# with scan_out
set apb_clock   clk
set tap_clock   clk
set tdo_budget  12.0
set test_budget 12.0
source $constraints/fws_ports.sdc

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The synchronizers are bypassed, so the tester drives every reset pin from
# the port in step with clk. Release is then timed as recovery and removal
# at each flip-flop, with the test ports' budget.
set reset_ports [get_ports {rst_n presetn trst_n}]
set_input_delay {*}$core -max $test_budget $reset_ports
set_input_delay {*}$core -min 0.0          $reset_ports
