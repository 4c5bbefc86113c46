# ============================================================================
# rules.mk : top-level flow targets (d2drx)
# ============================================================================

TOP_WORK    := build/flow_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/d2drx/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/d2drx/base

# Abstract of the hardened partition, from its own build.
CHAN_LEF      ?= $(CHAN_RESULTS)/d2drx_chan.lef
CHAN_SLOW_LIB ?= $(CHAN_RESULTS)/d2drx_chan_slow.lib
CHAN_FAST_LIB ?= $(CHAN_RESULTS)/d2drx_chan_fast.lib

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/d2drx/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(THREADS) \
	CHAN_LEF=$(CHAN_LEF) \
	CHAN_SLOW_LIB=$(CHAN_SLOW_LIB) \
	CHAN_FAST_LIB=$(CHAN_FAST_LIB) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-early

# ============================================================================
# Flow stages
# ============================================================================

$(CHAN_LEF) $(CHAN_SLOW_LIB) $(CHAN_FAST_LIB):
	$(MAKE) --no-print-directory chan-abstract

top-synth: $(CHAN_LEF) $(CHAN_SLOW_LIB) $(CHAN_FAST_LIB)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

# ============================================================================
# Early sign-off
# ============================================================================

top-early: top-place
	signoff run signoff/d2drx.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff_early_top
