# ============================================================================
# Makefile : D2DRX build, test and flow targets
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4
# The partition's layout thread count (make signoff), and RELEASE=1 for the
# release bars
CHAN_THREADS ?= $(THREADS)
RELEASE ?= 0
# The release that make signoff signs off: 1.2, or 1.1 or 1.0 for the frozen ones
TOP_RELEASE ?= 1.2

.PHONY: all test lint bench model vectors pictures

all: test

# ============================================================================
# Tests
# ============================================================================

# The whole suite, as CI runs it
test:
	THREADS=$(THREADS) bash scripts/test.sh

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY \
		-Wno-UNUSEDSIGNAL --top-module d2drx $(RTL_FILES) models/fakeregfile_128x64.sv \
		tests/models/kit_cells.sv

model:
	python3 -m pytest -q -p no:cacheprovider tests/model

vectors:
	python3 model/gen_vectors.py

bench:
	bash scripts/run_bench.sh

-include tb/slip/slip.mk

# ============================================================================
# Flow
# ============================================================================
-include flow/d2drx_chan/rules.mk
-include flow/d2drx/rules.mk
-include flow/views.mk
-include flow/size.mk

# Release 1.1: the patched sources and the functional ECO on the 1.0 top
-include eco/rules.mk
-include flow/d2drx/rel11.mk

# Release 1.2: the patched sources, the functional ECO on the 1.0 partition
# and the 1.1 top with the 1.2 partition
-include eco/rel12.mk
-include flow/d2drx_chan/rel12.mk
-include flow/d2drx/rel12.mk

# ============================================================================
# The project's own checks on the final databases
# ============================================================================
.PHONY: signoff scan-shift scan-shift-case xsim xsim-case layout-checks layout-checks-case
.PHONY: flat-timing flat-timing-case

# The top under check: its flow variant, sign-off folder and configuration,
# the design JSON that its RTL is read from and its four-state bench. Release
# 1.0 is the default.
TOP_VARIANT    ?= eco
TOP_SIGNOFF    ?= build/signoff/d2drx
TOP_CONFIG     ?= signoff/d2drx.toml
TOP_DESIGN     ?= design.json
TOP_XSIM_BENCH ?= tests/xsim/d2drx_xsim_tb.sv

# Outputs of any other top go to a subfolder of each check's own folder, so
# that release 1.0's are kept.
CHECKS_TAG    ?= $(filter-out eco,$(TOP_VARIANT))
CHECKS_FOLDER  = $(CHECKS_TAG:%=/%)

# The partition under check: its flow variant and sign-off folder. Release
# 1.2 has its own (rel12).
CHAN_VARIANT ?= base
CHAN_SIGNOFF ?= build/signoff/d2drx_chan
CHAN_DESIGN  ?= designs/d2drx_chan.json
CHAN_CONFIG  ?= signoff/d2drx_chan.toml

CHAN_FINAL := build/flow/d2drx_chan/results/asap7/d2drx_chan/$(CHAN_VARIANT)/6_final.odb
TOP_FINAL   = build/flow_top/results/asap7/d2drx/$(TOP_VARIANT)/6_final.odb

SCAN_SHIFT_DIR    = build/scan_shift$(CHECKS_FOLDER)
XSIM_DIR          = build/xsim$(CHECKS_FOLDER)
LAYOUT_CHECKS_DIR = build/layout_checks$(CHECKS_FOLDER)
FLAT_TIMING_DIR   = build/flat_timing$(CHECKS_FOLDER)

# Both levels to GDS, the sign-off command at each level, then the checks below
signoff:
	THREADS=$(THREADS) CHAN_THREADS=$(CHAN_THREADS) RELEASE=$(RELEASE) TOP_RELEASE=$(TOP_RELEASE) \
		bash scripts/signoff_all.sh

# Every scan chain of both levels
scan-shift:
	python3 scripts/scan_shift.py --chan $(CHAN_FINAL) --top $(TOP_FINAL) --out $(SCAN_SHIFT_DIR) --threads 2

# The check must fail on a partition netlist with broken chains
scan-shift-case:
	SCAN_SHIFT_CASE_DIR=$(SCAN_SHIFT_DIR)/case bash tests/cases/scan_shift/run.sh

# Four-state reset check of both levels with Icarus
xsim:
	python3 scripts/xsim.py --top-design $(TOP_DESIGN) --top-bench $(TOP_XSIM_BENCH) \
		--chan-design $(CHAN_DESIGN) --out $(XSIM_DIR)

# The case drops one reset; the target passes only if the check fails
xsim-case:
	TOP_DESIGN=$(TOP_DESIGN) TOP_XSIM_BENCH=$(TOP_XSIM_BENCH) XSIM_CASE_DIR=$(XSIM_DIR)/case \
		bash tests/cases/xsim/run.sh

# Utilization, channels, SLVT share, hold cells, M7 reservation and IR split
layout-checks:
	mkdir -p $(LAYOUT_CHECKS_DIR)
	status=0; \
	openroad -python -no_splash -exit scripts/layout_checks.py --level chan --odb $(CHAN_FINAL) \
		--chan-config $(CHAN_CONFIG) --chan-report $(CHAN_SIGNOFF)/report.json \
		--json $(LAYOUT_CHECKS_DIR)/chan.json || status=1; \
	openroad -python -no_splash -exit scripts/layout_checks.py --level top --odb $(TOP_FINAL) \
		--top-config $(TOP_CONFIG) --top-report $(TOP_SIGNOFF)/report.json --top-ir-dir $(TOP_SIGNOFF)/ir \
		--chan-config $(CHAN_CONFIG) --chan-report $(CHAN_SIGNOFF)/report.json \
		--json $(LAYOUT_CHECKS_DIR)/top.json || status=1; \
	exit $$status

# Each layout check must fail on its broken input
layout-checks-case:
	LAYOUT_CHECKS_CASE_DIR=$(LAYOUT_CHECKS_DIR)/cases bash tests/cases/layout_checks/run.sh

# Setup, hold and clock targets of the block with its four partitions, flat,
# on each level's netlist and parasitics from its sign-off run
flat-timing:
	python3 scripts/flat_timing.py --signoff $(TOP_SIGNOFF) $(CHAN_SIGNOFF) \
		--out $(FLAT_TIMING_DIR)/reports --threads 3

# The flat timing check must fail on broken copies of the final views
flat-timing-case:
	TOP_VARIANT=$(TOP_VARIANT) CHAN_VARIANT=$(CHAN_VARIANT) FLAT_TIMING_CASE_DIR=$(FLAT_TIMING_DIR)/case bash tests/cases/flat_timing/run.sh

# ============================================================================
# Pictures in runs/
# ============================================================================

# The routed pictures of both levels, reduced for the repository and named
# after the run record (PICTURE_RUN)
PICTURE_RUN ?= 2026-12-20-signoff-all
pictures: chan-image top-image
	convert build/flow/d2drx_chan_6_final.png -resize 900x -colors 32 runs/$(PICTURE_RUN)-chan.png
	convert build/flow_top/d2drx_6_final.png -resize 450x -colors 32 runs/$(PICTURE_RUN)-top.png
