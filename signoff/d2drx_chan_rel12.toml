# ============================================================================
# d2drx_chan_rel12.toml : sign-off configuration of the 1.2 partition
# ============================================================================

# Release 1.2 is a functional ECO on the routed partition of release 1.0.
# The design reads the patched copy of the sources (make rel12-src), and the
# layout is the partition's flow variant rel12 (make chan-rel12).
include = ["signoff/d2drx_chan.limits.toml", "signoff/d2drx_chan.common.toml"]
name    = "d2drx_chan-rel12"
design  = "build/rel12/src/designs/d2drx_chan.json"

[vars]
start   = "build/flow/d2drx_chan/results/asap7/d2drx_chan/base/6_final.odb"
synth   = "build/flow_chan_rel12/results/asap7/d2drx_chan/base/1_2_yosys.v"
results = "build/flow/d2drx_chan/results/asap7/d2drx_chan/rel12"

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

# The change needs a zero decode of each data lane's fill, a 16-input OR,
# one AND and one OR in front of ch_error's register: about 25 cells.
[[goal]]
figure = "cells_added"
max    = 50

[[goal]]
figure = "cells_removed"
max    = 50

# Under 1.5% of the 52,612 signal nets of the release 1.0 partition, as for
# the release 1.1 top. The new cells' 109 nets are a fifth of that, and the
# router also routes again the nets that it finds beside them.
[[goal]]
figure = "nets_rerouted"
max    = 750
