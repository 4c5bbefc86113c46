# ============================================================================
# rules.mk : d2drx_chan flow targets
# ============================================================================

CHAN_WORK    := build/flow/d2drx_chan
CHAN_RESULTS := $(CHAN_WORK)/results/asap7/d2drx_chan/base
CHAN_REPORTS := $(CHAN_WORK)/reports/asap7/d2drx_chan/base
CHAN_PLAN    := $(CHAN_WORK)/floorplan
CHAN_CONFIG  := flow/d2drx_chan/config.mk
CHAN_CORES   ?= 6

# The platform overwrites DONT_USE_CELLS, so the flop without a scan twin is
# barred here on the command line.
CHAN_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

CHAN_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CHAN_CONFIG) WORK_HOME=$(CHAN_WORK) \
	NUM_CORES=$(CHAN_CORES) DONT_USE_CELLS='$(CHAN_DONT_USE)'

.PHONY: chan-synth chan-floorplan chan-gpl chan-place chan-abstract
.PHONY: chan-check chan-check-case chan-early chan-ci chan-clean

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

# One session a corner, and ideal drive at the inputs, so that the slow
# corner's clock-to-output and the port driver stay out of the fast view.
chan-abstract: chan-place
	$(CHAN_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow \
		LAYER_PARASITICS_FILE=flow/common/view_rc.tcl
	$(CHAN_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast \
		LAYER_PARASITICS_FILE=flow/common/view_rc.tcl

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

chan-early:
	signoff run signoff/d2drx_chan.toml --early $(CHAN_RESULTS)/3_3_place_gp.odb \
		--out build/signoff_early_chan

chan-ci:
	bash scripts/ci_flow.sh

chan-clean:
	rm -rf $(CHAN_WORK)
