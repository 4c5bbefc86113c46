# ============================================================================
# rules.mk : release 1.1 source copy, model tests and bench runs
# ============================================================================

.PHONY: rel11-src rel11-src-1v0 rel11-model rel11-bench rel11-bench-1v0 rel11-inputs

REL11         := build/rel11
REL11_SRC     := $(REL11)/src
REL11_SRC_1V0 := $(REL11)/src_1v0
REL11_INPUTS   = design.json doc/spec.rst scripts/run_bench.sh eco/rel11_src.sh \
                 $(sort $(wildcard eco/*.patch)) \
                 $(sort $(shell find rtl tb model models tests/model tests/xsim -type f -not -path '*/__pycache__/*'))

# ============================================================================
# Source copies
# ============================================================================
# The stamp holds a hash of every input and is rewritten only when one of
# them changes, so the copies follow content and not file times.
rel11-inputs:

$(REL11)/inputs.sha256: rel11-inputs
	@mkdir -p $(@D)
	@sha256sum $(REL11_INPUTS) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(REL11_SRC)/design.json: $(REL11)/inputs.sha256
	bash eco/rel11_src.sh $(REL11_SRC)

# Release 1.0's RTL with the bench and model of release 1.1
$(REL11_SRC_1V0)/design.json: $(REL11)/inputs.sha256
	bash eco/rel11_src.sh $(REL11_SRC_1V0) --without eco/rtl.patch

rel11-src: $(REL11_SRC)/design.json

rel11-src-1v0: $(REL11_SRC_1V0)/design.json

# ============================================================================
# Model and bench
# ============================================================================
rel11-model: rel11-src
	cd $(REL11_SRC) && python3 -m pytest -q -p no:cacheprovider tests/model

# Every run of the patched design description, built and judged by the
# sign-off command
rel11-bench: rel11-src
	signoff run signoff/d2drx_rel11.toml --only lock,design,bench --out $(REL11)/bench

# The bench of release 1.1 on release 1.0's RTL, whose revision run must fail
rel11-bench-1v0: rel11-src-1v0
	bash eco/rel11_bench_1v0.sh $(REL11)/bench_1v0

# ============================================================================
# Revision run on a gate-level top
# ============================================================================
# The top comes from NETLIST, its partitions and SRAMs from the patched copy.
# The netlist is no prerequisite, so a missing one fails the check and never
# starts a flow build.
REL11_NETLIST     := build/flow_top/results/asap7/d2drx/rel11/6_final.v
REL11_NETLIST_1V0 := build/flow_top/results/asap7/d2drx/eco/6_final.v
REL11_NETLIST_RUN  = $(or $(REL11_RUN),+test=revision +seed=3)

.PHONY: rel11-bench-netlist rel11-bench-netlist-1v0

rel11-bench-netlist: rel11-src
	python3 eco/rel11_bench_netlist.py --netlist $(or $(NETLIST),$(REL11_NETLIST)) \
		--source $(REL11_SRC) --build $(REL11)/bench_netlist \
		--run "$(REL11_NETLIST_RUN)" --expect pass

# Release 1.0's final top, which must end in BENCH FAIL
rel11-bench-netlist-1v0: rel11-src
	python3 eco/rel11_bench_netlist.py --netlist $(or $(NETLIST),$(REL11_NETLIST_1V0)) \
		--source $(REL11_SRC) --build $(REL11)/bench_netlist_1v0 \
		--run "$(REL11_NETLIST_RUN)" --expect fail
