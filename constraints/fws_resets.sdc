# ============================================================================
# fws_resets.sdc   Reset ports behind their synchronizers
# ============================================================================

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asserted without a clock and released through its synchronizer,
# so only its delay to the synchronizer is bounded
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes the release, so hold has no meaning at its input
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to every clock, as rst_n
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
# The synchronizer takes the release, so hold has no meaning at its input
set_false_path -hold -from [get_ports presetn]

# trst_n is asynchronous to every clock, as rst_n
set_max_delay $core_period -ignore_clock_latency -from [get_ports trst_n]
# The synchronizer takes the release, so hold has no meaning at its input
set_false_path -hold -from [get_ports trst_n]
