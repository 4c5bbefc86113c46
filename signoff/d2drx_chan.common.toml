# ============================================================================
# d2drx_chan.common.toml : modes, budgets, scan and crossings of the partition
# ============================================================================

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/d2drx_chan.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2drx_chan.shift.sdc"]

# ============================================================================
# Port budgets of the core side
# ============================================================================

# Derived from the top's stage plan in the functional SDC. In func mode the
# scan ports carry their chain's last functional value and take the same
# budgets.
[[timing.port]]
name      = ["ch_*", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.6]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "synthesis maps flops onto scan flops with SE and SI tied low; the flow connects SE to scan_en and stitches SI by location"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rx_wrst_n", "core_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through reset_sync in each domain they reset"

[[crossing]]
scheme = "other"
from   = ["rx_wrst_n", "core_rst_n"]
modes  = ["shift"]
reason = "the tester holds both resets inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["lane*.u_buf/wr_gray*", "u_count_buf/wr_gray*", "lane*.u_buf/rd_gray*", "u_count_buf/rd_gray*"]
reason = "folded Gray pointers of the elastic buffers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["lane*.u_buf/wr_overflow*", "lane*.u_buf/wr_started*", "u_count_buf/wr_overflow*", "u_count_buf/wr_started*"]
reason = "overflow and lane-start flags, held for many cycles"

[[crossing]]
scheme = "synchroniser"
from   = ["lane*.u_align/state*", "lane*.u_align/timed_out*"]
reason = "aligner lock (decoded from its state register) and time-out flags, static once set and read by management"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs/request_toggle*", "u_regs/ack_toggle*"]
reason = "register-bus request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["lane*.u_buf/storage*word*", "u_count_buf/storage*word*"]
reason = "buffer words are read through the core-domain mux only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_regs/ctrl*", "u_regs/retire_reg*", "u_regs/mon_reg*", "u_regs/gain_reg*"]
reason = "held register values, copied into rx_wclk registers when the synchronized request toggle arrives"
