# ============================================================================
# rel11.mk : release 1.1 ECO targets of the top
# ============================================================================

# Release 1.1 is a functional ECO on release 1.0's routed top (the variant
# eco). flow/d2drx/rel11.tcl changes that database, and the variant rel11
# takes it through the flow's final stage. The patched sources (make
# rel11-src) are synthesized on their own for the equivalence proof.
TOP_REL11_RESULTS := $(TOP_WORK)/results/asap7/d2drx/rel11
TOP_REL11_SYNTH   := build/flow_top_rel11/results/asap7/d2drx/base/1_2_yosys.v
REL11_DESIGN      := build/rel11/src/design.json

.PHONY: top-rel11 top-rel11-synth top-rel11-script top-rel11-case top-rel11-ndr-probe

# ============================================================================
# Layout
# ============================================================================

top-rel11: $(TOP_REL11_RESULTS)/6_final.odb

$(TOP_REL11_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_final.odb flow/d2drx/rel11.tcl
	$(MAKE) --no-print-directory top-rel11-script REL11_FROM=eco REL11_TO=$(TOP_REL11_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/1_2_yosys.v $(TOP_REL11_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=rel11 do-6_report do-gds

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The same synthesis as release 1.0's, with the patched sources in place of
# rtl/, so that files.synth of the 1.1 sign-off is the 1.1 RTL.
top-rel11-synth: $(TOP_REL11_SYNTH)

$(TOP_REL11_SYNTH): $(CHAN_LEF) $(CHAN_SLOW_LIB) $(CHAN_FAST_LIB) $(REL11_DESIGN)
	$(TOP_ORFS) WORK_HOME=build/flow_top_rel11 \
		RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(REL11_DESIGN)"))["files"]))')" \
		$(TOP_REL11_SYNTH)

# ============================================================================
# ECO script alone
# ============================================================================

# The script on the 6_final.odb of variant REL11_FROM, writing 6_1_fill.odb
# under REL11_TO
REL11_FROM ?= eco
REL11_TO   ?= $(TOP_REL11_RESULTS)

top-rel11-script:
	$(TOP_ORFS) FLOW_VARIANT=$(REL11_FROM) run RUN_SCRIPT=flow/d2drx/rel11.tcl \
		ECO_DIR=$(abspath $(REL11_TO)) RUN_LOG_NAME_STEM=rel11

# The script must stop at its query on a copy with a renamed register.
top-rel11-case: $(TOP_ECO_RESULTS)/6_final.odb
	bash tests/cases/rel11_query/run.sh

# The router's first iteration on release 1.0's routed top with the clock
# tree's non-default rules taken off (D2DRX Flow Notes, section 5). It
# writes only a log and the router's report.
top-rel11-ndr-probe: $(TOP_ECO_RESULTS)/6_final.odb
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/d2drx/rel11_ndr_probe.tcl \
		RUN_LOG_NAME_STEM=rel11_ndr_probe
