# ============================================================================
# rel12.mk : release 1.2 ECO targets of the partition
# ============================================================================

# Release 1.2 is a functional ECO on release 1.0's routed partition (the
# variant base). flow/d2drx_chan/rel12.tcl changes that database, and the
# variant rel12 takes it through the flow's final stage and writes its own
# abstract and timing views. The patched sources (make rel12-src) are
# synthesized on their own for the equivalence proof.
CHAN_REL12_RESULTS := $(CHAN_WORK)/results/asap7/d2drx_chan/rel12
CHAN_REL12_SYNTH   := build/flow_chan_rel12/results/asap7/d2drx_chan/base/1_2_yosys.v
CHAN_REL12_VIEWS   := $(CHAN_REL12_RESULTS)/6_views
CHAN_REL12_LATENCY := $(CHAN_REL12_RESULTS)/d2drx_chan_latency.tcl
REL12_CHAN_DESIGN  := build/rel12/src/designs/d2drx_chan.json

.PHONY: chan-rel12 chan-rel12-script chan-rel12-case chan-rel12-abstract chan-rel12-synth
.PHONY: chan-rel12-image

# ============================================================================
# Layout
# ============================================================================

chan-rel12: $(CHAN_REL12_RESULTS)/6_final.odb

$(CHAN_REL12_RESULTS)/6_final.odb: $(CHAN_RESULTS)/6_final.odb flow/d2drx_chan/rel12.tcl
	$(MAKE) --no-print-directory chan-rel12-script
	cp $(CHAN_RESULTS)/6_final.sdc $(CHAN_RESULTS)/1_2_yosys.v $(CHAN_REL12_RESULTS)/
	$(CHAN_ORFS) FLOW_VARIANT=rel12 do-6_report do-gds

# The script on the 6_final.odb of variant REL12_FROM, writing 6_1_fill.odb
# under REL12_TO
REL12_FROM ?= base
REL12_TO   ?= $(CHAN_REL12_RESULTS)

chan-rel12-script:
	$(CHAN_ORFS) FLOW_VARIANT=$(REL12_FROM) run RUN_SCRIPT=flow/d2drx_chan/rel12.tcl \
		ECO_DIR=$(abspath $(REL12_TO)) RUN_LOG_NAME_STEM=rel12

# The script must stop at its query on a copy with a renamed register.
chan-rel12-case: $(CHAN_RESULTS)/6_final.odb
	bash tests/cases/rel12_query/run.sh

# ============================================================================
# Abstract and clock latency for the top
# ============================================================================

# As for release 1.0 (rules.mk): one session a corner, from the SDC without
# the clock ports' driving cell and with scan_en held at 0. The abstract must
# equal release 1.0's, since the top is not placed again.
chan-rel12-abstract: $(CHAN_REL12_LATENCY)

$(CHAN_REL12_LATENCY): $(CHAN_REL12_RESULTS)/6_final.odb flow/d2drx_chan/clock_latency.tcl \
		flow/common/view_rc.tcl flow/common/wire_rc.tcl constraints/d2drx_chan.func.sdc
	cp $(CHAN_REL12_RESULTS)/6_final.odb $(CHAN_REL12_VIEWS).odb
	if [ -f $(CHAN_REL12_RESULTS)/6_final.spef ]; then \
		cp $(CHAN_REL12_RESULTS)/6_final.spef $(CHAN_REL12_VIEWS).spef; fi
	grep -v -E 'set_driving_cell .*\[get_ports \{($(subst $(eval) ,|,$(CHAN_CLOCK_PORTS)))\}\]' \
		$(CHAN_REL12_RESULTS)/6_final.sdc > $(CHAN_REL12_VIEWS).sdc
	printf 'set_case_analysis 0 [get_ports %s]\n' scan_en >> $(CHAN_REL12_VIEWS).sdc
	$(foreach corner,slow fast typ,$(CHAN_ORFS) FLOW_VARIANT=rel12 do-generate_abstract \
		ABSTRACT_SOURCE=$(notdir $(CHAN_REL12_VIEWS)) CORNERS=$(corner) \
		LAYER_PARASITICS_FILE=flow/common/view_rc.tcl &&) true
	cmp $(CHAN_RESULTS)/d2drx_chan.lef $(CHAN_REL12_RESULTS)/d2drx_chan.lef
	rm -f $@
	$(foreach corner,slow fast,$(CHAN_ORFS) FLOW_VARIANT=rel12 run RUN_SCRIPT=flow/d2drx_chan/clock_latency.tcl \
		CORNERS=$(corner) VIEW_STAGE=6_final LATENCY_FILE=$(abspath $@) \
		MODE_SDC_FILE=constraints/d2drx_chan.func.sdc &&) true

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The same synthesis as release 1.0's, with the patched sources in place of
# rtl/, so that files.synth of the 1.2 sign-off is the 1.2 RTL.
chan-rel12-synth: $(CHAN_REL12_SYNTH)

$(CHAN_REL12_SYNTH): $(REL12_CHAN_DESIGN)
	$(CHAN_ORFS) WORK_HOME=build/flow_chan_rel12 \
		VERILOG_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(REL12_CHAN_DESIGN)"))["files"]))')" \
		$(CHAN_REL12_SYNTH)

$(REL12_CHAN_DESIGN): $(REL12_SRC)/design.json

# ============================================================================
# Picture
# ============================================================================
chan-rel12-image:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(CHAN_REL12_RESULTS)/6_final.odb IMAGE_FILE=build/flow/d2drx_chan_rel12.png \
		openroad -no_splash -exit flow/d2drx_chan/image.tcl
