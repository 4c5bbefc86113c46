// ============================================================================
// d2drx_afe.v : front-end black box, ports only
// ============================================================================

(* blackbox *)
module d2drx_afe (
  output logic         rx_wclk,
  output logic [287:0] afe_data,
  output logic [287:0] afe_edge,
  output logic [287:0] afe_mon,
  input  logic [125:0] afe_pi_code,
  input  logic [4:0]   afe_mon_phase,
  input  logic [3:0]   afe_mon_volt
);
endmodule
