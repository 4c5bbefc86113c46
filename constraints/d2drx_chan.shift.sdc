# ============================================================================
# d2drx_chan.shift.sdc : channel partition, scan shift mode (ps, fF)
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0                           [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Both clk_mux cells select scan_clk and every chain shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drive, load and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ============================================================================
# Ports, scan_clk, from the mean arrival
# ============================================================================

# Functional clocks are deselected, resets are bounded below and the mode
# ports are held by case analysis.
set held_inputs {rx_wclk core_clk rx_wrst_n core_rst_n scan_clk test_mode scan_en}

set shift_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $held_inputs} { lappend shift_inputs $port }
}
set shift_outputs [all_outputs]

set scan_outside [at_mean_arrival scan_clk]
set shift_budget 3000.0

set_input_delay  {*}$scan_outside -max $shift_budget $shift_inputs
set_input_delay  {*}$scan_outside -min 0.0           $shift_inputs
set_output_delay {*}$scan_outside -max $shift_budget $shift_outputs
set_output_delay {*}$scan_outside -min 0.0           $shift_outputs

# ============================================================================
# Resets
# ============================================================================

# Resets stay asynchronous during shift and are held inactive by the tester.
# Each path is bounded to one scan cycle and has no hold check because no
# clock launches it.
set reset_ports [get_ports {rx_wrst_n core_rst_n}]
set_max_delay $scan_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
