# ============================================================================
# rel12.mk : release 1.2 source copy and bench runs
# ============================================================================

.PHONY: rel12-src rel12-src-1v1 rel12-bench rel12-bench-chan rel12-bench-1v1 rel12-inputs

REL12         := build/rel12
REL12_SRC     := $(REL12)/src
REL12_SRC_1V1 := $(REL12)/src_1v1
REL12_INPUTS   = $(REL11_INPUTS) eco/rel12_src.sh designs/d2drx_chan.json \
                 $(sort $(wildcard eco/rel12/*))

# ============================================================================
# Source copies
# ============================================================================
# The stamp holds a hash of every input and is rewritten only when one of
# them changes, so the copies follow content and not file times.
rel12-inputs:

$(REL12)/inputs.sha256: rel12-inputs
	@mkdir -p $(@D)
	@sha256sum $(REL12_INPUTS) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(REL12_SRC)/design.json: $(REL12)/inputs.sha256
	bash eco/rel12_src.sh $(REL12_SRC)

# Release 1.1's RTL with the bench of release 1.2
$(REL12_SRC_1V1)/design.json: $(REL12)/inputs.sha256
	bash eco/rel12_src.sh $(REL12_SRC_1V1) --without eco/rel12/rtl.patch

rel12-src: $(REL12_SRC)/design.json

rel12-src-1v1: $(REL12_SRC_1V1)/design.json

# ============================================================================
# Bench
# ============================================================================

# Every run of the patched design descriptions, built and judged by the
# sign-off command
rel12-bench: rel12-src
	signoff run signoff/d2drx_rel12.toml --only lock,design,bench --out $(REL12)/bench

rel12-bench-chan: rel12-src
	signoff run signoff/d2drx_chan_rel12.toml --only lock,design,bench --out $(REL12)/bench_chan

# The bench of release 1.2 on release 1.1's RTL, whose new runs must fail
rel12-bench-1v1: rel12-src-1v1
	bash eco/rel12_bench_1v1.sh $(REL12)/bench_1v1
