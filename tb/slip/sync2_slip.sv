// ============================================================================
// sync2_slip.sv : synchronizer model with random late resolution
// ============================================================================

`timescale 1ps/1fs

package sync2_slip_pkg;

  // ==========================================================================
  // Counts for the run log
  // ==========================================================================
  int     instances     = 0;
  longint changes       = 0;
  longint slips         = 0;
  longint releases      = 0;
  longint late_releases = 0;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // +slip_seed, +slip_percent (chance that a change resolves late) and
  // +slip_window_ps, the time before an edge in which a change can slip.
  // The default of 1/9 ns is the step between core and word-clock edges.
  // A window of 0 lets the latest change slip however early it came. Use it
  // only at 100 percent, because otherwise a slipped write pointer and its
  // next step can reach the same core edge, which a real flop never shows.
  localparam int unsigned WINDOW_PS = 111;

  function automatic int unsigned plusarg_value(input string name, input int unsigned fallback);
    int unsigned value;
    if (!$value$plusargs({name, "=%d"}, value))
      value = fallback;
    return value;
  endfunction

  // FNV-1a of the instance path, so every instance draws its own sequence
  function automatic int unsigned instance_state(input string path);
    int unsigned state;
    state = 32'h811C_9DC5;
    for (int i = 0; i < path.len(); i++)
      state = (state ^ 32'(path[i])) * 32'h0100_0193;
    state ^= plusarg_value("slip_seed", 1) * 32'h9E37_79B9;
    return (state == 0) ? 32'h1 : state;
  endfunction

  // xorshift32
  function automatic int unsigned next_state(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage

module sync2
  import sync2_slip_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] d_last;
  logic [WIDTH-1:0] d_before;
  bit               changed = 1'b0;
  bit               late    = 1'b0;
  realtime          change_time;
  realtime          edge_time = -1.0;
  int unsigned      state;
  int unsigned      percent;
  realtime          window;
  int               index;

  initial begin
    state   = instance_state($sformatf("%m"));
    percent = plusarg_value("slip_percent", 50);
    window  = real'(plusarg_value("slip_window_ps", WINDOW_PS));
    index   = instances;
    instances++;
  end

  // Every change draws whether it resolves late. Only the latest change
  // before an edge can be late, because an earlier one is a whole source
  // period away from the edge. A change on the edge itself already misses it.
  always @(d) begin
    d_before    = d_last;
    d_last      = d;
    change_time = $realtime;
    changed     = 1'b1;
    state       = next_state(state);
    late        = (state % 100) < percent && change_time != edge_time;
    changes++;
  end

  always @(posedge clk) begin
    if (changed && late && (window == 0.0 || $realtime - change_time <= window)) begin
      stage1 <= d_before;
      slips++;
    end else begin
      stage1 <= d;
    end
    stage2   <= stage1;
    d_last    = d;
    changed   = 1'b0;
    edge_time = $realtime;
  end

  assign q = stage2;

  final
    if (index == 0)
      $display("SLIP changes %0d slips %0d releases %0d late %0d instances %0d percent %0d window %0.0f ps",
               changes, slips, releases, late_releases, instances, percent, window);

endmodule
