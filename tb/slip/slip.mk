# ============================================================================
# slip.mk : testbench with randomized synchronizer slips
# ============================================================================

.PHONY: bench-slip

# Workload, resets, skew and the deskew range across channels, two jobs
bench-slip:
	bash scripts/run_bench_slip.sh
