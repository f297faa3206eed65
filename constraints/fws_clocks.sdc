# ============================================================================
# fws_clocks.sdc   Functional clocks and their uncertainty
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The base grade runs at 120 MHz (8.333 ns). The faster grade of 140 MHz
# (7.142 ns) is chosen by the environment variable FWS_CLK_PERIOD, which the
# layout flow and the sign-off configuration of that grade set; the
# crossings' and resets' bounds of one core period follow it.
if {[info exists ::env(FWS_CLK_PERIOD)] && $::env(FWS_CLK_PERIOD) ne ""} {
  set core_period $::env(FWS_CLK_PERIOD)
} else {
  set core_period 8.333
}

create_clock -name clk -period $core_period [get_ports clk]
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
