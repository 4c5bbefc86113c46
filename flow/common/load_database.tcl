# ============================================================================
# load_database.tcl : a stage's database without its SDC
# ============================================================================

# A stage's SDC after the tree is the flow's, written with its scan_clk port
# budgets against a reference pin. OpenSTA can neither replace nor unset such
# a delay, so reading the flow's SDC again over it stops (sdc.tcl's error),
# and reading the functional SDC over it, whose case analysis cuts scan_clk
# off from the reference pin, ended in signal 11. Scripts that read an SDC of
# their own load the database as load_design does, without the stage's SDC.
proc load_database {design_file} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db {*}[hier_options] $::env(RESULTS_DIR)/$design_file
    if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
        source $::env(PLATFORM_DIR)/derate.tcl
    }
    source $::env(LAYER_PARASITICS_FILE)
}
