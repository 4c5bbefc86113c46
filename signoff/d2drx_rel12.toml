# ============================================================================
# d2drx_rel12.toml : sign-off configuration of the release 1.2 top
# ============================================================================

# Release 1.2 changes only the partition. The top is release 1.1's routed
# top with the 1.2 partition's abstract, timing views and GDS (make
# top-rel12), and its design reads the patched copy of the sources (make
# rel12-src).
include = ["signoff/d2drx.limits.toml", "signoff/d2drx.common.toml"]
name    = "d2drx-rel12"
design  = "build/rel12/src/design.json"

[vars]
start     = "build/flow_top/results/asap7/d2drx/rel11/6_final.odb"
synth     = "build/flow_top_rel12/results/asap7/d2drx/base/1_2_yosys.v"
results   = "build/flow_top/results/asap7/d2drx/rel12"
chan      = "build/flow/d2drx_chan/results/asap7/d2drx_chan/rel12"
chan_lef  = "$chan/d2drx_chan.lef"
chan_slow = "$chan/d2drx_chan_slow.lib"
chan_typ  = "$chan/d2drx_chan_typ.lib"
chan_fast = "$chan/d2drx_chan_fast.lib"

[files]
synth = "$synth"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ============================================================================
# Frozen against release 1.1
# ============================================================================

[frozen]
start = "$start"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# ============================================================================
# Targets of the release
# ============================================================================

# The top's own cells and wires are those of release 1.1.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
