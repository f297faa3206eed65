# ============================================================================
# fws_crossings.sdc   Bounds on the crossings between clk, pclk and tck
# ============================================================================

# Every crossing is a two-stage synchronizer or a bus held stable under a
# synchronized handshake, so each path gets a bound of one core period and
# no hold check.

# ----------------------------------------------------------------------------
# Register crossing, clk and pclk
# ----------------------------------------------------------------------------

# Handshake and held bus from the APB slave into the register file
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Handshake and held bus from the register file back to the APB slave
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous clocks, the bound above holds the path
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous clocks, the bound above holds the path
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# MBIST crossing, clk and tck
# ----------------------------------------------------------------------------

# Start toggle from the TAP into the MBIST controller
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Quasi-static MBIST status and core ready into the TAP
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Asynchronous clocks, the bound above holds the path
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Asynchronous clocks, the bound above holds the path
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
