# ============================================================================
# post_cts.tcl : port budgets against the built tree
# ============================================================================

# at_mean_arrival gives reference pins only once the tree exists, and
# SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
