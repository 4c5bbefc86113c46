# ============================================================================
# d2drx_chan.func.sdc : channel partition, functional mode (ps, fF)
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set word_period 1000.0
set core_period 888.889

create_clock -name rx_wclk  -period $word_period [get_ports rx_wclk]
create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup [expr {0.03 * $word_period}] [get_clocks rx_wclk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold  8.0                           [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Both clk_mux cells pass the functional clocks and every chain captures.
# The flow's SDC (d2drx_chan.flow.sdc) leaves both ports free, so that
# scan_en is buffered and shift paths get hold repair.
if {![info exists ::scan_ports_free] || !$::scan_ports_free} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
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

source /opt/signoff/sdc.tcl

# ============================================================================
# Front end, rx_wclk, at the pin
# ============================================================================

# Sample words are valid 350 ps after the rising edge at the pin and are
# taken on the falling edge. Codes are required 350 ps before the next edge.
set afe_valid    350.0
set afe_required 350.0

set afe_inputs  [get_ports {afe_data[*] afe_edge[*] afe_mon[*]}]
set afe_outputs [get_ports {afe_pi_code[*] afe_mon_phase[*] afe_mon_volt[*]}]

set_input_delay  -clock rx_wclk -max $afe_valid    $afe_inputs
set_input_delay  -clock rx_wclk -min 0.0           $afe_inputs
set_output_delay -clock rx_wclk -max $afe_required $afe_outputs
set_output_delay -clock rx_wclk -min 0.0           $afe_outputs

# ============================================================================
# Core side, core_clk, from the mean arrival
# ============================================================================

# Budgets from the top's stage plan, at SS after uncertainty:
#   ch_ outputs leave registers at the east edge. The partition keeps
#   889 - 27 - 600 = 262 ps for clock-to-Q (about 50 ps), the port buffer and
#   a few um of wire. The top keeps 600 ps for about 40 um across its region
#   to the stream_out and register-bus flops, and their setup.
#   ch_ inputs come from top registers (cadence, register bus), the farthest
#   about 150 um away: clock-to-Q and buffered wire of up to 300 ps. The
#   partition keeps 889 - 27 - 300 = 562 ps for the read strobe fan-out to
#   17 buffers and the register decode.
set core_outside [at_mean_arrival core_clk]
set core_input_budget  300.0
set core_output_budget 600.0

set core_inputs  [get_ports {ch_rd_en ch_rd_go ch_reg_req ch_reg_we ch_reg_addr[*] ch_reg_wdata[*]}]
set core_outputs [get_ports {ch_data[*] ch_mon_count[*] ch_mon_valid ch_ready ch_error ch_reg_ack ch_reg_rdata[*]}]

set_input_delay  {*}$core_outside -max $core_input_budget  $core_inputs
set_input_delay  {*}$core_outside -min 0.0                 $core_inputs
set_output_delay {*}$core_outside -max $core_output_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0                 $core_outputs

# ============================================================================
# Scan ports
# ============================================================================

# With scan_en low a chain end carries functional data, so each scan port is
# timed to its chain's clock with the core-side budgets. Chain 0 holds the
# falling-edge capture registers and is timed to the falling edge, chains 1
# to 6 hold the other rx_wclk registers and chain 7 the core_clk registers.
set word_outside [at_mean_arrival rx_wclk]

set capture_scan_in  [get_ports {scan_in[0]}]
set capture_scan_out [get_ports {scan_out[0]}]

set_input_delay  {*}$word_outside -clock_fall -max $core_input_budget  $capture_scan_in
set_input_delay  {*}$word_outside -clock_fall -min 0.0                 $capture_scan_in
set_output_delay {*}$word_outside -clock_fall -max $core_output_budget $capture_scan_out
set_output_delay {*}$word_outside -clock_fall -min 0.0                 $capture_scan_out

set word_scan_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set word_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$word_outside -max $core_input_budget  $word_scan_in
set_input_delay  {*}$word_outside -min 0.0                 $word_scan_in
set_output_delay {*}$word_outside -max $core_output_budget $word_scan_out
set_output_delay {*}$word_outside -min 0.0                 $word_scan_out

set_input_delay  {*}$core_outside -max $core_input_budget  [get_ports {scan_in[7]}]
set_input_delay  {*}$core_outside -min 0.0                 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max $core_output_budget [get_ports {scan_out[7]}]
set_output_delay {*}$core_outside -min 0.0                 [get_ports {scan_out[7]}]

# ============================================================================
# Resets
# ============================================================================

# Each reset is asserted asynchronously and released through a reset_sync in
# the domain it resets. The path to the reset_sync flops is bounded to one
# cycle of that domain, and has no hold check because no clock launches it.
set_max_delay $word_period -ignore_clock_latency -from [get_ports rx_wrst_n]
set_false_path -hold -from [get_ports rx_wrst_n]

# core_rst_n also clears the rx_wclk side through u_wcrst_sync, so it takes
# the shorter core period for both.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ============================================================================
# Crossings between rx_wclk and core_clk
# ============================================================================

# Gray pointers, toggles and status flags enter sync2 first stages. Their
# delay is bounded to one core period, so that two successive pointer codes
# never meet at the first stage. Metastability is settled by the second
# stage, so there is no hold check. The exceptions name the functional
# clocks, so that the flow, which also times scan_clk, repairs hold into the
# first stages in shift mode.
set functional_clocks [get_clocks {rx_wclk core_clk}]
set sync_inputs [get_pins *sync_bit*stage1/D]
set_max_delay $core_period -ignore_clock_latency -from $functional_clocks -to $sync_inputs
set_false_path -hold -from $functional_clocks -to $sync_inputs

# Buffer storage words are written on rx_wclk and read through the core_clk
# mux at rd_slot only after the write pointer has passed sync2, the index
# register and the fill register, three core edges at least. One core period
# is therefore a safe bound, and the word is stable at the read edge.
set storage_words [get_cells *storage*word*]
set_max_delay $core_period -ignore_clock_latency -from $storage_words -to [get_clocks core_clk]
set_false_path -hold -from $storage_words -to [get_clocks core_clk]

# CTRL, RETIRE, MON and GAIN are held in core_clk registers and copied into
# rx_wclk registers only when the request toggle has passed sync2, at least
# two word edges after the write. One word period bounds the copy path, and
# the held value cannot change at the copy edge.
set held_registers [get_cells {u_regs/ctrl* u_regs/retire_reg* u_regs/mon_reg* u_regs/gain_reg*}]
set_max_delay $word_period -ignore_clock_latency -from $held_registers -to [get_clocks rx_wclk]
set_false_path -hold -from $held_registers -to [get_clocks rx_wclk]
