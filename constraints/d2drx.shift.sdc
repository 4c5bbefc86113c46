# ============================================================================
# d2drx.shift.sdc : top level, scan shift mode (ps, fF)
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

# Every clk_mux selects scan_clk and every chain shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clocks low while the chains shift. The
# partitions' views carry functional arcs only, so their core_clk and rx_wclk
# pins would otherwise be clock pins without a clock.
set_case_analysis 0 [get_ports {core_clk rx_wclk0 rx_wclk1 rx_wclk2 rx_wclk3}]

# ============================================================================
# Drive, load and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The histogram SRAMs have a typical view only, so they carry 10% instead of 5%.
set sram_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# ============================================================================
# Ports, scan_clk, from the mean arrival
# ============================================================================

set reset_ports [get_ports [list core_rst_n rx_wrst0_n rx_wrst1_n rx_wrst2_n rx_wrst3_n]]
set quiet_ports [list core_clk rx_wclk0 rx_wclk1 rx_wclk2 rx_wclk3 scan_clk test_mode scan_en \
                     core_rst_n rx_wrst0_n rx_wrst1_n rx_wrst2_n rx_wrst3_n]

set shift_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $quiet_ports} {
        lappend shift_inputs $port
    }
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
set_max_delay $scan_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
