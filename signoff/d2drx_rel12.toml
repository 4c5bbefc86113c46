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
start     = "build/flow_top/results/asap7/d2drx/eco/6_final.odb"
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
# Frozen against release 1.0
# ============================================================================

# The top's database is release 1.1's byte for byte (make top-rel12 checks
# it), so the sign-off command cannot compare it with 1.1's. It is compared
# with release 1.0's routed top instead, from which the 1.1 ECO started,
# and the goals are those of the 1.1 top.
[frozen]
start = "$start"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# ============================================================================
# Targets of the release
# ============================================================================

[[goal]]
figure = "cells_moved"
max    = 0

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
