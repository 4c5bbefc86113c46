# ============================================================================
# rel11_bench.toml : release 1.2 testbench on release 1.1's RTL
# ============================================================================

# Only design and bench are run from this file (make rel12-bench-1v1). The
# runs that release 1.2 adds must fail on release 1.1's RTL.
include = ["signoff/d2drx.limits.toml", "signoff/d2drx.common.toml"]
name    = "d2drx-rel12-bench-1v1"
design  = "build/rel12/src_1v1/design.json"
