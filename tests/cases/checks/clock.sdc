# ============================================================================
# clock.sdc   Constraints of the hand-made clock tree
# ============================================================================

create_clock -name clk -period 8.333 [get_ports clk]
set_max_transition -clock_path 0.5 [get_clocks clk]

set_input_delay 1.0 -clock clk [get_ports {din rst_n}]
set_output_delay 1.0 -clock clk [get_ports dout]
