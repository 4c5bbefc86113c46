# ============================================================================
# rel11_ndr_probe.tcl : the router's first iteration on release 1.0's routed
# top with the clock tree's non-default rules taken off
# ============================================================================

# Run through the flow's 'run' target in the eco variant
# (make top-rel11-ndr-probe). It changes no cell and writes no database,
# only the router's violation report under REPORTS_DIR. On the routed top,
# the first iteration of a route of no changed net reports M1 and M2
# spacing between the clock nets from the clock gates to the first tree
# buffers and the supply rails; those nets carry the tree builder's
# non-default rule of double spacing. This script takes the rule off every
# net first, so that a first iteration with no report shows that the rule
# is what the router reports.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common load_database.tcl]
load_database 6_final.odb
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental
set count 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr count
    }
}
puts "rel11_ndr_probe: rule taken off $count nets"
global_route -end_incremental

# The detailed route stage's own arguments, as in rel11.tcl, for one
# iteration
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/rel11_ndr_probe_drc.rpt {*}$arguments \
    -verbose 1 -droute_end_iter 1
