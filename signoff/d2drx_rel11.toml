# ============================================================================
# d2drx_rel11.toml : sign-off configuration of the release 1.1 top
# ============================================================================

# Release 1.1 is a functional ECO on the routed top of release 1.0. The
# design reads the patched copy of the sources (make rel11-src), and the
# layout is the ECO's flow variant rel11 (make top-rel11).
include = ["signoff/d2drx.limits.toml", "signoff/d2drx.common.toml"]
name    = "d2drx-rel11"
design  = "build/rel11/src/design.json"

[vars]
start     = "build/flow_top/results/asap7/d2drx/eco/6_final.odb"
synth     = "build/flow_top_rel11/results/asap7/d2drx/base/1_2_yosys.v"
results   = "build/flow_top/results/asap7/d2drx/rel11"
chan      = "build/flow/d2drx_chan/results/asap7/d2drx_chan/base"
chan_lef  = "$chan/d2drx_chan.lef"
chan_slow = "$chan/d2drx_chan_slow.lib"
chan_typ  = "$chan/d2drx_chan_typ.lib"
chan_fast = "$chan/d2drx_chan_fast.lib"

[files]
synth = "$synth"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ============================================================================
# Frozen against release 1.0
# ============================================================================

[frozen]
start = "$start"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# ============================================================================
# Targets of the ECO
# ============================================================================

# Every cell of release 1.0 stays where it is.
[[goal]]
figure = "cells_moved"
max    = 0

# The change needs a decoder of address 0 and two gates in front of
# registers, so a few tens of cells at most.
[[goal]]
figure = "cells_added"
max    = 50

[[goal]]
figure = "cells_removed"
max    = 50

# Under 1.5% of the 36,043 signal nets of the release 1.0 top
[[goal]]
figure = "nets_rerouted"
max    = 500
