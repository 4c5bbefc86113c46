# ============================================================================
# rules.mk : top-level flow targets (d2drx)
# ============================================================================

TOP_WORK    := build/flow_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/d2drx/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/d2drx/base
TOP_CORES   ?= $(THREADS)

SRAM_POWER_VIEW := build/views/fakeregfile_128x64.lib

# Abstract of the hardened partition, from its own build.
CHAN_LEF      ?= $(CHAN_RESULTS)/d2drx_chan.lef
CHAN_SLOW_LIB ?= $(CHAN_RESULTS)/d2drx_chan_slow.lib
CHAN_FAST_LIB ?= $(CHAN_RESULTS)/d2drx_chan_fast.lib

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# The block outline comes from the partition's floorplan, beside its abstract.
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/d2drx/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_CORES) \
	CHAN_LEF=$(CHAN_LEF) \
	CHAN_SLOW_LIB=$(CHAN_SLOW_LIB) \
	CHAN_FAST_LIB=$(CHAN_FAST_LIB) \
	CHAN_BLOCK_MK=$(CHAN_PLAN)/block.mk \
	CHAN_LATENCY_FILE=$(abspath $(CHAN_LATENCY)) \
	CHAN_GDS=$(CHAN_RESULTS)/6_final.gds \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco
.PHONY: top-early top-image top-synth-ci top-early-ci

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

top-cts: top-place
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

# Timing ECO on the routed top (flow/d2drx/eco.tcl), written as the flow
# variant eco with its own final report and GDS. Sign-off and the project's
# checks read the top from this variant. The ECO reads the partition's
# register count from CHAN_LATENCY_FILE.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/d2drx/eco
top-eco: $(TOP_ECO_RESULTS)/6_final.odb

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.odb flow/d2drx/eco.tcl $(CHAN_LATENCY)
	$(TOP_ORFS) run RUN_SCRIPT=flow/d2drx/eco.tcl ECO_DIR=$(abspath $(TOP_ECO_RESULTS)) RUN_LOG_NAME_STEM=eco
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# ============================================================================
# Early sign-off
# ============================================================================

top-early: top-place $(SRAM_POWER_VIEW)
	signoff run signoff/d2drx.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff_early_top

# ============================================================================
# CI: top netlist without the partition abstract
# ============================================================================

# The partition is a black box made from its RTL ports, so these targets need
# no partition build. The early sign-off then judges no path through a
# partition pin.
TOP_CI_WORK    := build/flow_top_ci
TOP_CI_NETLIST := $(TOP_CI_WORK)/results/asap7/d2drx/base/1_2_yosys.v

top-synth-ci:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=flow/d2drx/config.mk WORK_HOME=$(TOP_CI_WORK) \
		NUM_CORES=$(TOP_CORES) CHAN_BLACKBOX=1 DONT_USE_CELLS="$(TOP_DONT_USE)" \
		$(TOP_CI_NETLIST)

top-early-ci: top-synth-ci $(SRAM_POWER_VIEW)
	signoff run signoff/d2drx.toml --early $(TOP_CI_NETLIST) --out build/signoff_early_top_ci \
		-D chan_lef= -D chan_slow= -D chan_typ= -D chan_fast=

# ============================================================================
# Placement picture
# ============================================================================
# The top of TOP_VARIANT: eco for release 1.0, rel11 for release 1.1
top-image:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_WORK)/results/asap7/d2drx/$(TOP_VARIANT)/$(IMAGE_STAGE).odb IMAGE_FILE=$(TOP_WORK)/d2drx_$(IMAGE_STAGE).png \
		openroad -no_splash -exit flow/d2drx/image.tcl

# Slack, clock latency and cell counts of one stage (SUMMARY_STAGE=4_cts)
top-summary:
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/stage_summary.tcl SUMMARY_STAGE=$(SUMMARY_STAGE) \
		RUN_LOG_NAME_STEM=summary_$(SUMMARY_STAGE)

# ============================================================================
# SRAM view for sign-off's power
# ============================================================================

# Sign-off adds the specification's 2 mW an SRAM to what its Liberty states,
# so its own view (SRAM_POWER_VIEW) goes without the kit's power tables.
.PHONY: sram-view
sram-view: $(SRAM_POWER_VIEW)

$(SRAM_POWER_VIEW): flow/d2drx/sram_power_view.py
	mkdir -p $(dir $@)
	python3 flow/d2drx/sram_power_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@
