# ==========================================================================
# fws_constraints.toml   Crossings, inserted logic and timing entries
# ==========================================================================

# --------------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------------

# Every port, clocks too, is driven by a 4x buffer and loads 10 fF
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# --------------------------------------------------------------------------
# Test ports in functional and BIST modes
# --------------------------------------------------------------------------

# The chains see the same chip wiring as the west edge
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

# --------------------------------------------------------------------------
# Port budgets in shift mode
# --------------------------------------------------------------------------

# Scan and test ports; 40% of the 40 ns period each side
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]

# The functional ports keep their budgets against the test clock
[[timing.port]]
name      = ["cache_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = ["chan*"]
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = ["p*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name      = ["tms", "tdi"]
modes     = ["shift"]
input_ns  = [0.0, 22.0]

# tdo leaves on the falling edge of the test clock and is sampled with scan_out
[[timing.port]]
name      = ["tdo"]
modes     = ["shift"]
output_ns = [0.0, 12.0]
