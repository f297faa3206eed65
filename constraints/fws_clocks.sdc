# ============================================================================
# fws_clocks.sdc   Functional clocks and their uncertainty
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# APB clock
# ----------------------------------------------------------------------------

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# ----------------------------------------------------------------------------
# TAP clock
# ----------------------------------------------------------------------------

create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.50 [get_clocks tck]
set_clock_uncertainty -hold  0.05 [get_clocks tck]
