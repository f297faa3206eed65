# ============================================================================
# fws_ports.sdc   Port budgets by interface, and reset bounds
# ============================================================================

# The mode file sets apb_clock, tap_clock, tdo_budget, test_budget and
# reset_bound before it sources this file.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# West edge, cache controller
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set west_inputs  [get_ports -filter "direction == input"  cache_*]
set west_outputs [get_ports -filter "direction == output" cache_*]
set_input_delay  {*}$core -max 3.3 $west_inputs
set_input_delay  {*}$core -min 0.0 $west_inputs
set_output_delay {*}$core -max 3.3 $west_outputs
set_output_delay {*}$core -min 0.0 $west_outputs

# ----------------------------------------------------------------------------
# East edge, channel sequencers
# ----------------------------------------------------------------------------

set east_inputs  [get_ports -filter "direction == input"  chan*]
set east_outputs [get_ports -filter "direction == output" chan*]
set_input_delay  {*}$core -max 4.2 $east_inputs
set_input_delay  {*}$core -min 0.0 $east_inputs
set_output_delay {*}$core -max 4.2 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

# ----------------------------------------------------------------------------
# North edge, APB and interrupt
# ----------------------------------------------------------------------------

set apb [at_mean_arrival $apb_clock]

set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay  {*}$apb -max 9.0 $apb_inputs
set_input_delay  {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# ----------------------------------------------------------------------------
# North edge, TAP
# ----------------------------------------------------------------------------

set tap [at_mean_arrival $tap_clock]

set_input_delay  {*}$tap -max 22.0 [get_ports {tms tdi}]
set_input_delay  {*}$tap -min 0.0  [get_ports {tms tdi}]

# tdo leaves a falling-edge flip-flop, so the budget counts from the rising
# edge that the board samples, half a period after the launch
set_output_delay {*}$tap -max $tdo_budget [get_ports tdo]
set_output_delay {*}$tap -min 0.0         [get_ports tdo]

# ----------------------------------------------------------------------------
# South edge, test ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max $test_budget [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$core -min 0.0          [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0          [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asserted without a clock and released through its synchronizer,
# so only its delay to the synchronizer is bounded
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes the release, so hold has no meaning at its input
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to every clock, as rst_n
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports presetn]
# The synchronizer takes the release, so hold has no meaning at its input
set_false_path -hold -from [get_ports presetn]

# trst_n is asynchronous to every clock, as rst_n
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports trst_n]
# The synchronizer takes the release, so hold has no meaning at its input
set_false_path -hold -from [get_ports trst_n]
