# ============================================================================
# d2drx.func.sdc : top level, functional mode (ps, fF)
# ============================================================================

set channels {0 1 2 3}

# ============================================================================
# Clocks
# ============================================================================

set core_period 888.889
set word_period 1000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach channel $channels {
    create_clock -name rx_wclk$channel -period $word_period [get_ports rx_wclk$channel]
}

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $word_period}] [get_clocks rx_wclk*]
set_clock_uncertainty -hold  8.0                           [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Scan clock deselected and chains closed in functional mode. The flow's
# SDC (d2drx.flow.sdc) leaves these ports free, so that scan_en is buffered
# and shift paths get hold repair. scan_clk is held low as the shift SDC
# holds the functional clocks: the partitions' timing views carry its arcs,
# and their own clock muxes, which test_mode deselects, are not seen here.
if {![info exists ::scan_ports_free] || !$::scan_ports_free} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_clk]
}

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
# Front end, rx_wclk0 to rx_wclk3, at the pin
# ============================================================================

# These ports pass through port buffers to the partition pins, whose Liberty
# carries the timing inside. The budget is held at the block pin.
set afe_valid    350.0
set afe_required 350.0

foreach channel $channels {
    set samples [get_ports [list afe${channel}_data\[*\] afe${channel}_edge\[*\] afe${channel}_mon\[*\]]]
    set codes   [get_ports [list afe${channel}_pi_code\[*\] afe${channel}_mon_phase\[*\] afe${channel}_mon_volt\[*\]]]
    set_input_delay  -clock rx_wclk$channel -max $afe_valid    $samples
    set_input_delay  -clock rx_wclk$channel -min 0.0           $samples
    set_output_delay -clock rx_wclk$channel -max $afe_required $codes
    set_output_delay -clock rx_wclk$channel -min 0.0           $codes
}

# ============================================================================
# Flit adapter and management, core_clk, from the mean arrival
# ============================================================================

set core_outside [at_mean_arrival core_clk]

set flit_inputs  [get_ports fa_retrain]
set flit_outputs [get_ports [list fa_data\[*\] fa_valid fa_link_up]]
set flit_budget  440.0

set_input_delay  {*}$core_outside -max $flit_budget $flit_inputs
set_input_delay  {*}$core_outside -min 0.0          $flit_inputs
set_output_delay {*}$core_outside -max $flit_budget $flit_outputs
set_output_delay {*}$core_outside -min 0.0          $flit_outputs

set mgmt_inputs  [get_ports [list mgmt_req_data\[*\] mgmt_req_valid mgmt_req_last mgmt_rsp_ready]]
set mgmt_outputs [get_ports [list mgmt_req_ready mgmt_rsp_data\[*\] mgmt_rsp_valid mgmt_rsp_last]]
set mgmt_budget  490.0

set_input_delay  {*}$core_outside -max $mgmt_budget $mgmt_inputs
set_input_delay  {*}$core_outside -min 0.0          $mgmt_inputs
set_output_delay {*}$core_outside -max $mgmt_budget $mgmt_outputs
set_output_delay {*}$core_outside -min 0.0          $mgmt_outputs

# ============================================================================
# Scan ports, functional mode
# ============================================================================

# With scan_en low a chain end carries functional data. Partition chains 0 to
# 6 hold rx_wclk registers and chain 7 core_clk registers, and chains 32 to 35
# the top's core_clk registers. The ports sit at the north end of the east
# edge, up to 250 um from a chain end, so the outside keeps only 100 ps.
set scan_budget 100.0

set core_scan_in  [get_ports {scan_in[7] scan_in[15] scan_in[23] scan_in[31] scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
set core_scan_out [get_ports {scan_out[7] scan_out[15] scan_out[23] scan_out[31] scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]

set_input_delay  {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0.0          $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0          $core_scan_out

# Chain 0 of each partition holds the falling-edge capture registers, so its
# ports are timed to the falling edge, as in the partition's own SDC.
foreach channel $channels {
    set fall_scan_in  [get_ports scan_in\[[expr {8 * $channel}]\]]
    set fall_scan_out [get_ports scan_out\[[expr {8 * $channel}]\]]
    set_input_delay  -clock rx_wclk$channel -clock_fall -max $scan_budget $fall_scan_in
    set_input_delay  -clock rx_wclk$channel -clock_fall -min 0.0          $fall_scan_in
    set_output_delay -clock rx_wclk$channel -clock_fall -max $scan_budget $fall_scan_out
    set_output_delay -clock rx_wclk$channel -clock_fall -min 0.0          $fall_scan_out
}

foreach channel $channels {
    set word_scan_in  {}
    set word_scan_out {}
    for {set chain 1} {$chain < 7} {incr chain} {
        lappend word_scan_in  [get_ports scan_in\[[expr {8 * $channel + $chain}]\]]
        lappend word_scan_out [get_ports scan_out\[[expr {8 * $channel + $chain}]\]]
    }
    set_input_delay  -clock rx_wclk$channel -max $scan_budget $word_scan_in
    set_input_delay  -clock rx_wclk$channel -min 0.0          $word_scan_in
    set_output_delay -clock rx_wclk$channel -max $scan_budget $word_scan_out
    set_output_delay -clock rx_wclk$channel -min 0.0          $word_scan_out
}

# ============================================================================
# Resets and crossings
# ============================================================================

# Every reset port is asserted asynchronously and released through a
# reset_sync in the domain it resets. rx_wrst0_n to rx_wrst3_n also clear a
# core-domain reset_sync in stream_out, and core_rst_n gates mgmt_req_ready
# directly. Each path is bounded to one core cycle so that the assertion
# arrives before the next core edge, and has no hold check because no clock
# launches it.
set reset_ports [get_ports [list core_rst_n rx_wrst0_n rx_wrst1_n rx_wrst2_n rx_wrst3_n]]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
