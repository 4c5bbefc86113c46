// ============================================================================
// reset_sync_slip.sv : reset synchronizer model with random late release
// ============================================================================

`timescale 1ps/1fs

module reset_sync
  import sync2_slip_pkg::*;
(
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic        released;
  bit          pending   = 1'b0;
  bit          late      = 1'b0;
  realtime     release_time;
  realtime     edge_time = -1.0;
  int unsigned state;
  int unsigned percent;
  realtime     window;

  initial begin
    state   = instance_state($sformatf("%m"));
    percent = plusarg_value("reset_slip_percent", plusarg_value("slip_percent", 50));
    window  = real'(plusarg_value("slip_window_ps", WINDOW_PS));
  end

  // A release close to the edge violates recovery of the first stage, which
  // can then take one more edge to go high. Assertion stays asynchronous.
  always @(posedge arst_n) begin
    release_time = $realtime;
    pending      = 1'b1;
    state        = next_state(state);
    late         = (state % 100) < percent && release_time != edge_time;
    releases++;
  end

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      released <= 1'b0;
      rst_n    <= 1'b0;
    end else begin
      if (pending && late && (window == 0.0 || $realtime - release_time <= window)) begin
        released <= 1'b0;
        late_releases++;
      end else begin
        released <= 1'b1;
      end
      rst_n    <= released;
      pending   = 1'b0;
      edge_time = $realtime;
    end
  end

endmodule
