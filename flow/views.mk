# ============================================================================
# views.mk : hand-off views, their check and the schedule table
# ============================================================================

.PHONY: views views-files views-check views-case schedule schedule-case

# The top under check, as in the checks' section of the Makefile. This file
# is read ahead of that section and expands its rules at once, so it sets the
# same defaults.
TOP_VARIANT   ?= eco
TOP_SIGNOFF   ?= build/signoff/d2drx
CHECKS_TAG    ?= $(filter-out eco,$(TOP_VARIANT))
CHECKS_FOLDER  = $(CHECKS_TAG:%=/%)

# Signed-off databases of both levels and their sign-off outputs. The top is
# handed off after its timing ECO.
VIEWS_DIR          ?= build/handoff$(CHECKS_FOLDER)
VIEWS_JOBS         ?= 2
VIEWS_CHAN_RESULTS ?= $(CHAN_RESULTS)
VIEWS_TOP_RESULTS  ?= build/flow_top/results/asap7/d2drx/$(TOP_VARIANT)
VIEWS_CHAN_SIGNOFF ?= build/signoff/d2drx_chan
VIEWS_TOP_SIGNOFF  ?= $(TOP_SIGNOFF)

VIEWS_LOGS    := $(VIEWS_DIR)/logs

# The GDS is read with the klayout module of the machine's Python.
VIEWS_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
VIEWS_PROCESS := SS TT FF
VIEWS_MODES   := func shift

# Flow corner of each process, for the partition's own Liberty views that the
# top was built and signed off with
VIEWS_CORNER_SS := slow
VIEWS_CORNER_TT := typ
VIEWS_CORNER_FF := fast

# The clock ports lose their driving cell in the SDC that the Liberty views
# are written from, because write_timing_model would add it to every arc.
VIEWS_CLOCK_PORTS := core_clk|scan_clk|rx_wclk[0-9]*

views_lower = $(shell echo $(1) | tr A-Z a-z)

# ============================================================================
# Views of one level: $(1) level, $(2) results, $(3) sign-off output
# ============================================================================

define VIEW_RULES
$(VIEWS_DIR)/$(1)/$(1).gds: $(2)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).v: $(3)/layout/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach process,$(VIEWS_PROCESS),
$(VIEWS_DIR)/$(1)/$(1)_$(call views_lower,$(process)).spef: $(3)/parasitics/$(process).spef
	mkdir -p $$(@D)
	cp $$< $$@
)

$(foreach mode,$(VIEWS_MODES),
$(VIEWS_DIR)/$(1)/$(1).$(mode).sdc: $(2)/6_final.odb $(3)/parasitics/SS.spef constraints/$(1).$(mode).sdc \
		scripts/write_views.tcl
	mkdir -p $$(@D) $(VIEWS_LOGS)
	VIEW_TASK=sdc VIEW_LEVEL=$(1) VIEW_PROCESS=SS VIEW_OUT=$$@ \
		VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(3)/parasitics/SS.spef \
		VIEW_SDC=constraints/$(1).$(mode).sdc VIEW_CHAN_LIB=$(VIEWS_CHAN_RESULTS)/d2drx_chan_slow.lib \
		openroad -no_splash -threads 1 -exit scripts/write_views.tcl > $(VIEWS_LOGS)/$(1).$(mode).sdc.log 2>&1 \
		|| (tail -5 $(VIEWS_LOGS)/$(1).$(mode).sdc.log; rm -f $$@; false)
)

$(VIEWS_LOGS)/$(1).liberty.sdc: $(VIEWS_DIR)/$(1)/$(1).func.sdc
	grep -v -E 'set_driving_cell .*\[get_ports \{($(VIEWS_CLOCK_PORTS))\}\]' $$< > $$@

$(foreach process,$(VIEWS_PROCESS),
$(VIEWS_DIR)/$(1)/$(1)_$(call views_lower,$(process)).lib: $(VIEWS_LOGS)/$(1).liberty.sdc $(3)/parasitics/$(process).spef \
		scripts/write_views.tcl
	VIEW_TASK=liberty VIEW_LEVEL=$(1) VIEW_PROCESS=$(process) VIEW_OUT=$$@ \
		VIEW_LEF=$(if $(filter SS,$(process)),$(VIEWS_DIR)/$(1)/$(1).lef) \
		VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(3)/parasitics/$(process).spef VIEW_SDC=$$< \
		VIEW_CHAN_LIB=$(VIEWS_CHAN_RESULTS)/d2drx_chan_$(VIEWS_CORNER_$(process)).lib \
		openroad -no_splash -threads 1 -exit scripts/write_views.tcl > $(VIEWS_LOGS)/$(1).$(process).lib.log 2>&1 \
		|| (tail -5 $(VIEWS_LOGS)/$(1).$(process).lib.log; rm -f $$@; false)
)

# The slow corner's session writes the abstract.
$(VIEWS_DIR)/$(1)/$(1).lef: $(VIEWS_DIR)/$(1)/$(1)_ss.lib
	test -s $$@

$(VIEWS_DIR)/facts/$(1).json: $(2)/6_final.odb scripts/view_facts.py
	mkdir -p $$(@D)
	openroad -python -no_splash -exit scripts/view_facts.py $(2)/6_final.odb $$@ > $(VIEWS_DIR)/facts/$(1).log 2>&1 \
		|| (tail -5 $(VIEWS_DIR)/facts/$(1).log; rm -f $$@; false)

VIEWS_FILES += $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1).lef \
	$(foreach process,$(VIEWS_PROCESS),$(VIEWS_DIR)/$(1)/$(1)_$(call views_lower,$(process)).lib \
		$(VIEWS_DIR)/$(1)/$(1)_$(call views_lower,$(process)).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/$(1).$(mode).sdc) \
	$(VIEWS_DIR)/facts/$(1).json
endef

$(eval $(call VIEW_RULES,d2drx_chan,$(VIEWS_CHAN_RESULTS),$(VIEWS_CHAN_SIGNOFF)))
$(eval $(call VIEW_RULES,d2drx,$(VIEWS_TOP_RESULTS),$(VIEWS_TOP_SIGNOFF)))

# ============================================================================
# Front-end views
# ============================================================================

VIEWS_AFE := d2drx_afe.lef d2drx_afe.v d2drx_afe_ss.lib d2drx_afe_tt.lib d2drx_afe_ff.lib

$(VIEWS_DIR)/d2drx_afe/%: views/%
	mkdir -p $(@D)
	cp $< $@

VIEWS_FILES += $(addprefix $(VIEWS_DIR)/d2drx_afe/,$(VIEWS_AFE))

# ============================================================================
# Views, check and manifest
# ============================================================================

views-files:
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(VIEWS_FILES)

# The check runs on every view before the manifest is written.
views: views-files
	$(MAKE) --no-print-directory views-check
	cd $(VIEWS_DIR) && { \
		printf '%-34s %12s  %s\n' file bytes sha256; \
		find d2drx_chan d2drx d2drx_afe -type f | sort | while read -r file; do \
			printf '%-34s %12d  %s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d' ' -f1)"; \
		done; } > manifest.txt
	@echo "views: $$(($$(wc -l < $(VIEWS_DIR)/manifest.txt) - 1)) files in $(VIEWS_DIR)/manifest.txt"

views-check:
	$(VIEWS_PYTHON) scripts/check_views.py --views $(VIEWS_DIR) \
		--chan-signoff $(VIEWS_CHAN_SIGNOFF) --top-signoff $(VIEWS_TOP_SIGNOFF) \
		--chan-odb $(VIEWS_CHAN_RESULTS)/6_final.odb --top-odb $(VIEWS_TOP_RESULTS)/6_final.odb

# The check must fail on broken copies of the views in VIEWS_DIR. A case run
# empties its folder first, so another top's case folder goes beside it.
VIEWS_CASE_DIR ?= build/views_case$(CHECKS_TAG:%=_%)

views-case:
	PYTHON_EXE=$(VIEWS_PYTHON) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHAN_SIGNOFF=$(VIEWS_CHAN_SIGNOFF) VIEWS_TOP_SIGNOFF=$(VIEWS_TOP_SIGNOFF) \
		VIEWS_CHAN_ODB=$(VIEWS_CHAN_RESULTS)/6_final.odb VIEWS_TOP_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb \
		VIEWS_CASE_DIR=$(VIEWS_CASE_DIR) bash tests/cases/views/run.sh

# ============================================================================
# Schedule table
# ============================================================================

SCHEDULE_DIR      ?= build/schedule$(CHECKS_FOLDER)
SCHEDULE_CASE_DIR ?= build/schedule_case$(CHECKS_TAG:%=_%)
SCHEDULE_TABLE    ?= $(SCHEDULE_DIR)/schedule.rst
SCHEDULE_RUN      ?= make signoff at commit $(shell git rev-parse --short HEAD 2>/dev/null), top after make top-$(TOP_VARIANT)

schedule:
	python3 scripts/schedule_table.py --chan $(VIEWS_CHAN_RESULTS) \
		--chan-signoff $(VIEWS_CHAN_SIGNOFF) --top-signoff $(VIEWS_TOP_SIGNOFF) \
		--out $(SCHEDULE_DIR) --table $(SCHEDULE_TABLE) --run "$(SCHEDULE_RUN)" --threads $(VIEWS_JOBS)

# The table must fail on a late SRAM branch and on a missing netlist.
schedule-case:
	VIEWS_CHAN_RESULTS=$(VIEWS_CHAN_RESULTS) VIEWS_CHAN_SIGNOFF=$(VIEWS_CHAN_SIGNOFF) \
		VIEWS_TOP_SIGNOFF=$(VIEWS_TOP_SIGNOFF) SCHEDULE_CASE_DIR=$(SCHEDULE_CASE_DIR) bash tests/cases/views/schedule.sh
