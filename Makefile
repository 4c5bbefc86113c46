# ============================================================================
# Makefile : D2DRX build, test and flow targets
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4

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

# ============================================================================
# Flow
# ============================================================================
-include flow/d2drx_chan/rules.mk
-include flow/d2drx/rules.mk

# ============================================================================
# Pictures in runs/
# ============================================================================

# The placement pictures of both levels, reduced for the repository
pictures: chan-image top-image
	convert build/flow/d2drx_chan_place.png -resize 900x -colors 32 runs/2026-12-20-chan-place.png
	convert build/flow_top/d2drx_place.png -resize 450x -colors 32 runs/2026-12-20-top-place.png
