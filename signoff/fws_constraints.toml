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

# The reset synchronizers are bypassed, so the tester drives the resets in
# step with the test clock, as the scan ports
[[timing.port]]
name      = ["rst_n", "trst_n"]
modes     = ["shift"]
input_ns  = [0.0, 12.0]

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

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func", "mbist"]
reason = "core reset, asserted at once and released by its two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes  = ["func", "mbist"]
reason = "APB reset, asserted at once and released by its two-stage synchronizer on pclk"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_tap_reset.stage1", "u_tap_reset.stage2"]
modes  = ["func", "mbist"]
reason = "TAP reset, asserted at once and released by its two-stage synchronizer on tck"

# test_mode bypasses the synchronizers, so the tester drives every reset pin
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn", "trst_n"]
modes  = ["shift"]
reason = "the tester drives the resets in step with clk, and the shift constraints time their release as recovery and removal at every flip-flop"

# --------------------------------------------------------------------------
# Register crossing, clk and pclk
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.xreq", "u_csr.xack", "u_csr.core_ready", "u_csr.irq_core"]
reason = "four-phase request and acknowledge, core ready and interrupt levels, each through fws_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.xwrite", "u_apb.xaddr", "u_apb.xwdata"]
reason = "held from the request until the acknowledge; the register file loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.xrdata", "u_csr.xerr"]
reason = "held while the acknowledge is high; the APB slave loads prdata and pslverr on the synchronized acknowledge"

# --------------------------------------------------------------------------
# MBIST crossing, clk and tck
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_start_toggle"]
reason = "start level from the TAP, through fws_sync in the MBIST controller"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.sts"]
to     = ["u_tap.u_busy_sync.stage1", "u_tap.u_refused_sync.stage1"]
reason = "BIST busy and refused levels, each through fws_sync in the TAP; a withdrawn start raises refused four clk cycles, more than the crossing's bound, before busy falls"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
to     = ["u_tap.u_ready_sync.stage1", "u_tap.u_ready_sync.stage2"]
modes  = ["func", "mbist"]
reason = "the core reset clears the TAP's READY synchronizer at once; at its release both stages and core_ready are 0, so the release on tck changes no stage"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.sts"]
to     = ["u_tap.dr"]
reason = "done, pass and fail bits change only while busy is high, on the clk edge at which it falls, and at a core reset; the TAP captures them only while its synchronized busy is low and its synchronized ready is high, and the core reset clears that ready synchronizer at once"

# --------------------------------------------------------------------------
# Inserted logic
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in the scan flip-flops and stitches the eight chains; the RTL ties scan_out low"

# --------------------------------------------------------------------------
# Allowed structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["chan*_sts_data[8]", "chan*_sts_data[9]", "chan*_sts_data[10]", "chan*_sts_data[11]",
          "chan*_sts_data[12]", "chan*_sts_data[13]", "chan*_sts_data[14]", "chan*_sts_data[15]"]
reason = "bits 15:8 of a program status are ignored by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]",
          "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]"]
reason = "no register field takes bits 29:20 of an APB write"

[[allow]]
what   = "unread_input"
names  = ["penable"]
reason = "the APB slave starts a transfer from psel and holds pready low until it completes, so it needs no phase"
