# ============================================================================
# d2drx.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/d2drx.limits.toml", "signoff/d2drx.common.toml"]
design  = "design.json"

# CI synthesizes the top before the partition has views and clears the
# chan_ entries, so that the partition is a black box with its RTL ports.
[vars]
base      = "build/flow_top/results/asap7/d2drx/base"
results   = "build/flow_top/results/asap7/d2drx/eco"
chan      = "build/flow/d2drx_chan/results/asap7/d2drx_chan/base"
chan_lef  = "$chan/d2drx_chan.lef"
chan_slow = "$chan/d2drx_chan_slow.lib"
chan_typ  = "$chan/d2drx_chan_typ.lib"
chan_fast = "$chan/d2drx_chan_fast.lib"

[files]
synth = "$base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"
