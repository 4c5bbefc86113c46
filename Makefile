# ============================================================================
# Makefile : D2DRX build, test and flow targets
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4
# The partition's layout thread count (make signoff), and RELEASE=1 for the
# release bars
CHAN_THREADS ?= $(THREADS)
RELEASE ?= 0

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

# ============================================================================
# The project's own checks on the final databases
# ============================================================================
.PHONY: signoff scan-shift scan-shift-case xsim xsim-case layout-checks layout-checks-case
.PHONY: flat-timing flat-timing-case

CHAN_FINAL := build/flow/d2drx_chan/results/asap7/d2drx_chan/base/6_final.odb
TOP_FINAL  := build/flow_top/results/asap7/d2drx/eco/6_final.odb

# Both levels to GDS, the sign-off command at each level, then the checks below
signoff:
	THREADS=$(THREADS) CHAN_THREADS=$(CHAN_THREADS) RELEASE=$(RELEASE) bash scripts/signoff_all.sh

# Every scan chain of both levels
scan-shift:
	python3 scripts/scan_shift.py --chan $(CHAN_FINAL) --top $(TOP_FINAL) --threads 2

# The check must fail on a partition netlist with broken chains
scan-shift-case:
	bash tests/cases/scan_shift/run.sh

# Four-state reset check of both levels with Icarus
xsim:
	python3 scripts/xsim.py

# The case drops one reset; the target passes only if the check fails
xsim-case:
	bash tests/cases/xsim/run.sh

# Utilization, channels, SLVT share, hold cells, M7 reservation and IR split
layout-checks:
	mkdir -p build/layout_checks
	status=0; for level in chan top; do \
		openroad -python -no_splash -exit scripts/layout_checks.py --level $$level \
			--json build/layout_checks/$$level.json || status=1; \
	done; exit $$status

# Each layout check must fail on its broken input
layout-checks-case:
	bash tests/cases/layout_checks/run.sh

# Setup, hold and clock targets of the block with its four partitions, flat,
# on each level's netlist and parasitics from its sign-off run
flat-timing:
	python3 scripts/flat_timing.py --signoff build/signoff/d2drx build/signoff/d2drx_chan --threads 3

# The flat timing check must fail on broken copies of the final views
flat-timing-case:
	bash tests/cases/flat_timing/run.sh

# ============================================================================
# Pictures in runs/
# ============================================================================

# The routed pictures of both levels, reduced for the repository and named
# after the run record (PICTURE_RUN)
PICTURE_RUN ?= 2026-12-20-signoff-all
pictures: chan-image top-image
	convert build/flow/d2drx_chan_6_final.png -resize 900x -colors 32 runs/$(PICTURE_RUN)-chan.png
	convert build/flow_top/d2drx_6_final.png -resize 450x -colors 32 runs/$(PICTURE_RUN)-top.png
