# ============================================================================
# rel12.mk : release 1.2 top with the 1.2 partition
# ============================================================================

# Release 1.2 changes only the partition, whose abstract equals release
# 1.0's. The variant rel12 takes release 1.1's filled top through the
# flow's final stage again with the 1.2 partition's views and GDS, and its
# database must come out equal to release 1.1's. The patched sources
# (make rel12-src) are synthesized on their own for the equivalence proof.
TOP_REL12_RESULTS := $(TOP_WORK)/results/asap7/d2drx/rel12
TOP_REL12_SYNTH   := build/flow_top_rel12/results/asap7/d2drx/base/1_2_yosys.v
REL12_DESIGN      := build/rel12/src/design.json

# The partition's views of release 1.2, on the command line after those of
# TOP_ORFS, so that they take their place
TOP_REL12_CHAN = CHAN_LEF=$(CHAN_REL12_RESULTS)/d2drx_chan.lef \
	CHAN_SLOW_LIB=$(CHAN_REL12_RESULTS)/d2drx_chan_slow.lib \
	CHAN_FAST_LIB=$(CHAN_REL12_RESULTS)/d2drx_chan_fast.lib \
	CHAN_LATENCY_FILE=$(abspath $(CHAN_REL12_LATENCY)) \
	CHAN_GDS=$(CHAN_REL12_RESULTS)/6_final.gds

.PHONY: top-rel12 top-rel12-synth

# ============================================================================
# Layout
# ============================================================================

top-rel12: $(TOP_REL12_RESULTS)/6_final.odb

$(TOP_REL12_RESULTS)/6_final.odb: $(TOP_REL11_RESULTS)/6_final.odb $(CHAN_REL12_LATENCY)
	mkdir -p $(TOP_REL12_RESULTS)
	cp $(TOP_REL11_RESULTS)/6_1_fill.odb $(TOP_REL11_RESULTS)/6_1_fill.sdc \
		$(TOP_REL11_RESULTS)/6_final.sdc $(TOP_REL11_RESULTS)/1_2_yosys.v $(TOP_REL12_RESULTS)/
	$(TOP_ORFS) $(TOP_REL12_CHAN) FLOW_VARIANT=rel12 do-6_report do-gds
	cmp $(TOP_REL11_RESULTS)/6_final.odb $@

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

top-rel12-synth: $(TOP_REL12_SYNTH)

$(TOP_REL12_SYNTH): $(CHAN_REL12_LATENCY) $(REL12_DESIGN)
	$(TOP_ORFS) $(TOP_REL12_CHAN) WORK_HOME=build/flow_top_rel12 \
		RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(REL12_DESIGN)"))["files"]))')" \
		$(TOP_REL12_SYNTH)
