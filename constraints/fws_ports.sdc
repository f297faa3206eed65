# ============================================================================
# fws_ports.sdc   Port budgets by interface
# ============================================================================

# The mode file sets apb_clock, tap_clock, tdo_budget and test_budget
# before it sources this file, and times the resets itself.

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
