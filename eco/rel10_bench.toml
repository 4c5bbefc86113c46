# ============================================================================
# rel10_bench.toml : release 1.1 testbench on release 1.0's RTL
# ============================================================================

# Only design and bench are run from this file (make rel11-bench-1v0). The
# revision run must fail on release 1.0's ID and MARGIN reset values.
include = ["signoff/d2drx.limits.toml", "signoff/d2drx.common.toml"]
name    = "d2drx-rel11-bench-1v0"
design  = "build/rel11/src_1v0/design.json"
