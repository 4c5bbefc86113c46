// ============================================================================
// scan_shift_tb.sv : scan shift testbench driven by a pattern file
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 8
);

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern;

  string pattern_name;
  string sample_name;
  int    pattern_file;
  int    sample_file;
  int    cycles;

  // Test ports, resets and functional clocks are tied in the generated wrapper
  scan_shift_dut u_dut (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Files
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_name) || !$value$plusargs("samples=%s", sample_name)) begin
      $fatal(1, "scan_shift_tb: +patterns= and +samples= are required");
    end
    pattern_file = $fopen(pattern_name, "r");
    sample_file  = $fopen(sample_name, "w");
    if (pattern_file == 0 || sample_file == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s or %s", pattern_name, sample_name);
    end
  end

  // Shift, one pattern word per 10 ns scan_clk period
  // scan_out is sampled ahead of both edges of the period, so a chain of N
  // flops returns the word of cycle t in the sample of cycle t + N.
  initial begin
    scan_clk = 1'b0;
    scan_in  = '0;
    cycles   = 0;
    #5;
    while ($fscanf(pattern_file, "%b\n", pattern) == 1) begin
      $fwrite(sample_file, "%b\n", scan_out);
      scan_in = pattern;
      #2.5;
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
      #2.5;
      cycles = cycles + 1;
    end
    $fclose(sample_file);
    $display("scan_shift_tb: %0d cycles", cycles);
    $finish;
  end

endmodule
