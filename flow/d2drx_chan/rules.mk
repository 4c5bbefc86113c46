# ============================================================================
# rules.mk : d2drx_chan flow targets
# ============================================================================

CHAN_WORK    := build/flow/d2drx_chan
CHAN_RESULTS := $(CHAN_WORK)/results/asap7/d2drx_chan/base
CHAN_REPORTS := $(CHAN_WORK)/reports/asap7/d2drx_chan/base
CHAN_PLAN    := $(CHAN_WORK)/floorplan
CHAN_CONFIG  := flow/d2drx_chan/config.mk
CHAN_CORES   ?= 8

# The platform overwrites DONT_USE_CELLS, so the flop without a scan twin is
# barred here on the command line.
CHAN_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

CHAN_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CHAN_CONFIG) WORK_HOME=$(CHAN_WORK) \
	NUM_CORES=$(CHAN_CORES) DONT_USE_CELLS='$(CHAN_DONT_USE)'

.PHONY: chan-synth chan-floorplan chan-gpl chan-place chan-cts chan-route chan-final
.PHONY: chan-abstract chan-image
.PHONY: chan-check chan-check-case chan-ci-case chan-early chan-ci chan-clean

# ============================================================================
# Synthesis
# ============================================================================
chan-synth:
	$(CHAN_ORFS) synth

# ============================================================================
# Floorplan
# ============================================================================
$(CHAN_PLAN)/floorplan.mk: $(CHAN_RESULTS)/1_2_yosys.v $(CHAN_CONFIG) flow/d2drx_chan/floorplan.py
	python3 flow/d2drx_chan/floorplan.py --config $(CHAN_CONFIG) \
		--netlist $(CHAN_RESULTS)/1_2_yosys.v --stat $(CHAN_REPORTS)/synth_stat.txt \
		--out $(CHAN_PLAN)

chan-floorplan: chan-synth
	$(MAKE) --no-print-directory $(CHAN_PLAN)/floorplan.mk
	$(CHAN_ORFS) floorplan

# ============================================================================
# Placement
# ============================================================================
chan-gpl: chan-floorplan
	$(CHAN_ORFS) $(CHAN_RESULTS)/3_3_place_gp.odb

chan-place: chan-floorplan
	$(CHAN_ORFS) place

# ============================================================================
# Clock tree, routing and GDS
# ============================================================================
chan-cts: chan-place
	$(CHAN_ORFS) cts

chan-route: chan-cts
	$(CHAN_ORFS) route

chan-final: chan-route
	$(CHAN_ORFS) finish

# ============================================================================
# Abstract and clock latency for the top
# ============================================================================

# One session a corner, so that the slow corner's clock-to-output stays out
# of the fast view. The views read a copy of the SDC without the driving cell
# on the clock ports, which write_timing_model would otherwise add to every
# arc, with scan_en held at 0 and test_mode left free. scan_clk then reaches
# the registers through the clock muxes beside core_clk and rx_wclk, and the
# views carry its arcs too: the top times the partitions' boundary in shift
# mode with them, where scan_clk reaches the partitions' core_clk registers
# about 140 ps before the top's. On the partition of the closure run, the
# core_clk and rx_wclk arcs were at most 0.3 ps shorter with test_mode held
# at 0. The clock latency is measured with the functional SDC. CHAN_VIEW_STAGE = 3_place gives early views from the placed partition,
# whose unbuffered clock nets write_timing_model would time as a tree (757 to
# 1120 ps on core_clk at SS); ideal_clock_views.py drops those arcs there.
CHAN_CLOCK_PORTS := rx_wclk core_clk scan_clk
CHAN_VIEW_STAGE  ?= 6_final
CHAN_VIEWS       := $(CHAN_RESULTS)/$(firstword $(subst _, ,$(CHAN_VIEW_STAGE)))_views
CHAN_LATENCY     := $(CHAN_RESULTS)/d2drx_chan_latency.tcl

# The views are written again only when the stage's database changes, since
# a newer view makes the top's flow start again from synthesis.
chan-abstract: $(if $(filter 6_final,$(CHAN_VIEW_STAGE)),chan-final,chan-place)
	$(MAKE) --no-print-directory $(CHAN_LATENCY)

$(CHAN_LATENCY): $(CHAN_RESULTS)/$(CHAN_VIEW_STAGE).odb flow/d2drx_chan/clock_latency.tcl \
		flow/common/view_rc.tcl flow/common/wire_rc.tcl constraints/d2drx_chan.func.sdc
	cp $(CHAN_RESULTS)/$(CHAN_VIEW_STAGE).odb $(CHAN_VIEWS).odb
	if [ -f $(CHAN_RESULTS)/$(CHAN_VIEW_STAGE).spef ]; then \
		cp $(CHAN_RESULTS)/$(CHAN_VIEW_STAGE).spef $(CHAN_VIEWS).spef; fi
	grep -v -E 'set_driving_cell .*\[get_ports \{($(subst $(eval) ,|,$(CHAN_CLOCK_PORTS)))\}\]' \
		$(CHAN_RESULTS)/$(CHAN_VIEW_STAGE).sdc > $(CHAN_VIEWS).sdc
	printf 'set_case_analysis 0 [get_ports %s]\n' scan_en >> $(CHAN_VIEWS).sdc
	$(foreach corner,slow fast typ,$(CHAN_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(notdir $(CHAN_VIEWS)) \
		CORNERS=$(corner) LAYER_PARASITICS_FILE=flow/common/view_rc.tcl &&) true
ifeq ($(CHAN_VIEW_STAGE),3_place)
	python3 flow/d2drx_chan/ideal_clock_views.py $(foreach corner,slow typ fast,$(CHAN_RESULTS)/d2drx_chan_$(corner).lib)
endif
	rm -f $(CHAN_LATENCY)
	$(foreach corner,slow fast,$(CHAN_ORFS) run RUN_SCRIPT=flow/d2drx_chan/clock_latency.tcl \
		CORNERS=$(corner) VIEW_STAGE=$(CHAN_VIEW_STAGE) LATENCY_FILE=$(CHAN_LATENCY) \
		MODE_SDC_FILE=constraints/d2drx_chan.func.sdc &&) true

# ============================================================================
# Placement picture
# ============================================================================
IMAGE_STAGE ?= 6_final
chan-image:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(CHAN_RESULTS)/$(IMAGE_STAGE).odb IMAGE_FILE=build/flow/d2drx_chan_$(IMAGE_STAGE).png \
		openroad -no_splash -exit flow/d2drx_chan/image.tcl

# ============================================================================
# Checks
# ============================================================================
chan-check:
	openroad -python -no_splash -exit scripts/check_floorplan.py \
		--config $(CHAN_CONFIG) --floorplan $(CHAN_RESULTS)/2_1_floorplan.odb \
		--odb $(CHAN_RESULTS)/3_3_place_gp.odb

# The case breaks every rule once; the target passes only if the check fails
# on each of them.
chan-check-case:
	bash tests/cases/check_floorplan/run.sh

# Each CI flow check must fail once on a broken copy of the SDC or the
# placed database.
chan-ci-case:
	bash tests/cases/ci_checks/run.sh

chan-early:
	signoff run signoff/d2drx_chan.toml --early $(CHAN_RESULTS)/3_3_place_gp.odb \
		--out build/signoff_early_chan

chan-ci:
	bash scripts/ci_flow.sh

chan-clean:
	rm -rf $(CHAN_WORK)

# Slack, clock latency and cell counts of one stage (SUMMARY_STAGE=4_cts)
SUMMARY_STAGE ?= 4_cts
chan-summary:
	$(CHAN_ORFS) run RUN_SCRIPT=flow/common/stage_summary.tcl SUMMARY_STAGE=$(SUMMARY_STAGE) \
		RUN_LOG_NAME_STEM=summary_$(SUMMARY_STAGE)
