# ============================================================================
# d2drx_chan.flow.sdc : channel partition, implementation constraints (ps, fF)
# ============================================================================

# The flow reads the functional constraints with test_mode and scan_en left
# free, and scan_clk on top of them with the shift-mode port budgets. scan_en
# is then buffered like any other net, and the shift paths get hold repair.
# Sign-off reads d2drx_chan.func.sdc and d2drx_chan.shift.sdc, whose case
# analysis holds the mode ports. FUNC_SDC_FILE is set by the flow's
# config.mk.
set ::scan_ports_free 1
source $::env(FUNC_SDC_FILE)

# ============================================================================
# scan_clk
# ============================================================================

# Both clk_mux cells pass scan_clk as well as the functional clocks, and the
# two never run together.
set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0                           [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

set_clock_groups -logically_exclusive \
    -group [get_clocks scan_clk] -group [get_clocks {rx_wclk core_clk}]

# ============================================================================
# Ports in shift mode, from the mean arrival
# ============================================================================

# The shift-mode budgets, added to the functional ones.
set quiet_inputs {rx_wclk core_clk rx_wrst_n core_rst_n scan_clk test_mode scan_en}

set scan_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $quiet_inputs} { lappend scan_inputs $port }
}

set scan_outside [at_mean_arrival scan_clk]
set scan_budget  3000.0

set_input_delay  {*}$scan_outside -add_delay -max $scan_budget $scan_inputs
set_input_delay  {*}$scan_outside -add_delay -min 0.0          $scan_inputs
set_output_delay {*}$scan_outside -add_delay -max $scan_budget [all_outputs]
set_output_delay {*}$scan_outside -add_delay -min 0.0          [all_outputs]
