# ============================================================================
# d2drx_chan.toml : sign-off configuration of the channel partition
# ============================================================================

include = ["signoff/d2drx_chan.limits.toml", "signoff/d2drx_chan.common.toml"]
design  = "designs/d2drx_chan.json"

# stage can name an earlier database for a partial run (-D stage=3_place)
[vars]
results = "build/flow/d2drx_chan/results/asap7/d2drx_chan/base"
stage   = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/6_final.gds"
