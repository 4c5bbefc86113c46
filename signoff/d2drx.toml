# ============================================================================
# d2drx.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/d2drx.limits.toml"
design  = "design.json"

# CI synthesizes the top before the partition has views and clears the
# chan_ entries, so that the partition is a black box with its RTL ports.
[vars]
results   = "build/flow_top/results/asap7/d2drx/base"
chan      = "build/flow/d2drx_chan/results/asap7/d2drx_chan/base"
chan_lef  = "$chan/d2drx_chan.lef"
chan_slow = "$chan/d2drx_chan_slow.lib"
chan_typ  = "$chan/d2drx_chan_typ.lib"
chan_fast = "$chan/d2drx_chan_fast.lib"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/d2drx.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2drx.shift.sdc"]

# ============================================================================
# Ports outside the specification's budgets
# ============================================================================

# With scan_en low a chain end carries functional data; the SDC keeps 100 ps
# outside, so that the long route to the scan pins stays inside the block.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "d2drx_chan"
lef  = "$chan_lef"
gds  = "$chan/6_final.gds"
lib  = { slow = "$chan_slow", typical = "$chan_typ", fast = "$chan_fast" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "synthesis maps the top's flops onto scan flops with SE and SI tied low; the flow connects SE to scan_en and stitches chains 32 to 35 by location, which replaces the RTL's tie on those scan_out bits"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_wrst0_n", "rx_wrst1_n", "rx_wrst2_n", "rx_wrst3_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through reset_sync in each domain they reset; each rx_wrstN_n also clears a core-domain reset_sync in stream_out"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rx_wrst0_n", "rx_wrst1_n", "rx_wrst2_n", "rx_wrst3_n"]
modes  = ["shift"]
reason = "the tester holds every reset inactive while the chains shift"
