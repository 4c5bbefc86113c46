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

.PHONY: chan-synth chan-floorplan chan-gpl chan-place chan-abstract chan-image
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
# Abstract for the top
# ============================================================================

# One session a corner, so that the slow corner's clock-to-output stays out
# of the fast view. The views read a copy of the placed SDC without the
# driving cell on the clock ports, which write_timing_model would otherwise
# add to every arc. The placed partition has no clock tree, yet
# write_timing_model times its unbuffered clock nets as a tree path (757 to
# 1120 ps on core_clk and 3.9 to 5.8 ns on rx_wclk at SS), which the top
# would take off every check into a partition. Those arcs are dropped, so
# that the views match the partition's own ideal-clock timing.
CHAN_CLOCK_PORTS := rx_wclk core_clk scan_clk
CHAN_VIEWS       := $(CHAN_RESULTS)/3_views

chan-abstract: chan-place
	cp $(CHAN_RESULTS)/3_place.odb $(CHAN_VIEWS).odb
	grep -v -E 'set_driving_cell .*\[get_ports \{($(subst $(eval) ,|,$(CHAN_CLOCK_PORTS)))\}\]' \
		$(CHAN_RESULTS)/3_place.sdc > $(CHAN_VIEWS).sdc
	$(CHAN_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=slow \
		LAYER_PARASITICS_FILE=flow/common/view_rc.tcl
	$(CHAN_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=fast \
		LAYER_PARASITICS_FILE=flow/common/view_rc.tcl
	$(CHAN_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=typ \
		LAYER_PARASITICS_FILE=flow/common/view_rc.tcl
	python3 flow/d2drx_chan/ideal_clock_views.py $(foreach corner,slow typ fast,$(CHAN_RESULTS)/d2drx_chan_$(corner).lib)

# ============================================================================
# Placement picture
# ============================================================================
chan-image: chan-place
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(CHAN_RESULTS)/3_place.odb IMAGE_FILE=build/flow/d2drx_chan_place.png \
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
