# ============================================================================
# eco.tcl : timing ECO on the routed top
# ============================================================================

# Run through the flow's 'run' target (make top-eco). It reads the routed
# database with its SPEF and the flow's SDC, repairs hold and then setup with
# the flow's margins and the input budgets that flat timing sees, places the
# new and resized cells, routes every net again, fills and writes
# 6_1_fill.odb and its SDC under
# ECO_DIR, for the final stage of the ECO variant. The flow's SDC leaves
# test_mode free and adds scan_clk, so that shift-mode paths are repaired
# too: with the functional SDC alone, a partition's ch_error into the
# training controller kept -7.3 ps of hold in shift mode at SS.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common load_database.tcl]
load_database 6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)

set block [ord::get_db_block]

# ============================================================================
# Port budgets against the flat mean arrival
# ============================================================================

# The SDC starts the core_clk port budgets at the register nearest the mean
# arrival. Here the partitions are macros, and their registers are left out
# of that mean. Flat timing counts them, and they lie later in the tree, so
# it starts the input paths later (8.2 ps on mgmt_req_last in run record
# 2026-12-21-signoff-trim). The flat mean is rebuilt here from each
# partition's core_clk pin, its own latency and its register count
# (CHAN_LATENCY_FILE), and the inputs' max delay is raised by its distance
# from the reference register at the later corner, so that setup repair
# sees the flat slack. A negative distance leaves the budget as it is.
source $::env(CHAN_LATENCY_FILE)

proc core_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk $corner]} {
        utl::error FLW 941 "core_clk does not reach [sta::get_full_name $pin] at $corner."
    }
    return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == d2drx_chan" *] -filter "name == core_clk"]
if {[llength $partition_pins] != 4} {
    utl::error FLW 942 "[llength $partition_pins] partition core_clk pins, 4 expected."
}
lassign [::clock_arrival::measure core_clk] clock_name top_pins top_means
set top_count [dict size $top_pins]
set reference [lindex $core_outside end]

set port_offset 0.0
foreach corner {slow fast} {
    foreach array {chan_latency chan_registers} {
        if {![info exists ::${array}(core_clk,$corner)]} {
            utl::error FLW 943 "$::env(CHAN_LATENCY_FILE) has no ${array}(core_clk,$corner)."
        }
    }
    set chan_count $::chan_registers(core_clk,$corner)
    if {$top_count == 0 || $chan_count <= 0} {
        utl::error FLW 944 "core_clk registers: $top_count at this level, $chan_count a partition."
    }
    set sum [expr {$top_count * [sta::time_sta_ui [dict get $top_means $corner]]}]
    foreach pin $partition_pins {
        set sum [expr {$sum + $chan_count * ([core_arrival $pin $corner] + $::chan_latency(core_clk,$corner))}]
    }
    set flat_mean [expr {$sum / ($top_count + 4 * $chan_count)}]
    set start [core_arrival $reference $corner]
    puts [format "eco: %s, flat mean %.1f ps over %d registers, reference %s at %.1f ps" \
        $corner $flat_mean [expr {$top_count + 4 * $chan_count}] [sta::get_full_name $reference] $start]
    set port_offset [expr {max($port_offset, $flat_mean - $start)}]
}
puts [format "eco: flit and management inputs %+.1f ps" $port_offset]
set_input_delay {*}$core_outside -add_delay -max [expr {$flit_budget + $port_offset}] $flit_inputs
set_input_delay {*}$core_outside -add_delay -max [expr {$mgmt_budget + $port_offset}] $mgmt_inputs

# Location and master of every instance before the ECO
proc snapshot {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

# ============================================================================
# Repair
# ============================================================================

remove_fillers
set before [snapshot $block]

# The platform's layer capacities: with route_layers.tcl's, the routed
# wires left the incremental global route congested (GRT-0116).
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# Wires that routing made longer than global routing had them can break the
# slew limit at sign-off (0.34 ns into u_eyescan/place8092 against 0.32 on
# the first ECO database), so design repair runs first, with a margin.
repair_design -slew_margin 10 -cap_margin 10

report_worst_slack -max
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement -max_displacement {2000 200}
check_placement -verbose

# Nets of new, resized or moved cells lose their wires and are routed again.
set after [snapshot $block]
set touched {}
set added   0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] eq [dict get $after $name]} {
        continue
    } else {
        incr changed
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"

global_route -end_incremental -allow_congestion

# Every other signal net is routed again on its kept guides too. With only
# the touched nets cleared, the detailed route stopped with DRT-1231 on an
# untouched scan input (u_eyescan/u_slice1/result_fields[3][10], pin SI),
# in its third iteration and, with every net whose pin had lost its access
# point cleared as well (6,142 more), in its second. Its first two
# iterations then took more processor time than those of the full route.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: $cleared more nets to route again"

# The detailed route stage's own arguments (detail_route.tcl)
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$arguments -verbose 1

report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Fill and write
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::env(ECO_DIR)
write_db $::env(ECO_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(ECO_DIR)/6_1_fill.sdc
