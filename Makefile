# ============================================================================
# Makefile : D2DRX build, test and flow targets
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4

.PHONY: all test lint bench model

all: test

# ============================================================================
# Tests
# ============================================================================
test: lint model bench

lint:
	verilator --lint-only -Wno-fatal -Wno-MULTITOP $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') models/fakeregfile_128x64.sv --top-module d2drx

model:
	python3 -m pytest -q tests/model

bench:
	bash scripts/run_bench.sh

# ============================================================================
# Flow
# ============================================================================
-include flow/d2drx_chan/rules.mk
-include flow/d2drx/rules.mk
