// ============================================================================
// x_monitor.sv : counts unknown bits on one output
// ============================================================================

`timescale 1ps/1fs

module x_monitor #(
  parameter NAME      = "",
  parameter CLOCK     = "",
  parameter QUALIFIER = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             active,
  input logic             qualifier,
  input logic [WIDTH-1:0] value,
  input logic             report
);

  int               samples = 0;
  int               unknown = 0;
  int               changes = 0;
  int               idle_unknown = 0;
  logic [WIDTH-1:0] last;

  // An X or Z in any bit makes the reduction X
  always @(posedge clk) begin
    if (active && qualifier === 1'b1) begin
      if (samples > 0 && value !== last) begin
        changes = changes + 1;
      end
      last    = value;
      samples = samples + 1;
      if ((^value) === 1'bx) begin
        if (unknown == 0) begin
          $display("XSIM X %0s = %b at %0.3f ns", NAME, value, $realtime / 1000.0);
        end
        unknown = unknown + 1;
      end
    end else if (active && (^value) === 1'bx) begin
      idle_unknown = idle_unknown + 1;
    end
  end

  // Control outputs are sampled at every edge, data buses only with their valid
  always @(posedge report) begin
    if (QUALIFIER == "") begin
      $display("XSIM port %0s clock %0s samples %0d unknown %0d changes %0d",
               NAME, CLOCK, samples, unknown, changes);
    end else begin
      $display("XSIM data %0s qualifier %0s samples %0d unknown %0d changes %0d idle_unknown %0d",
               NAME, QUALIFIER, samples, unknown, changes, idle_unknown);
    end
  end

endmodule
