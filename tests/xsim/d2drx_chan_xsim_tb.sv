// ============================================================================
// d2drx_chan_xsim_tb.sv : four-state reset check of the channel partition
// ============================================================================

`timescale 1ps/1fs

module d2drx_chan_xsim_tb;

  localparam int LATENCY_EDGES = 4;
  localparam int RESET_CYCLES  = 16;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk = 1'b0;
  logic rx_wclk  = 1'b0;

  initial begin
    forever begin
      #444.444 core_clk = 1'b1;
      #444.445 core_clk = 1'b0;
    end
  end

  initial begin
    #130.0;
    forever begin
      #500.0 rx_wclk = ~rx_wclk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_rst_n = 1'b0;
  logic         rx_wrst_n  = 1'b0;
  logic [287:0] afe_data;
  logic [287:0] afe_edge;
  logic [287:0] afe_mon;
  logic [125:0] afe_pi_code;
  logic [4:0]   afe_mon_phase;
  logic [3:0]   afe_mon_volt;

  logic         ch_rd_en     = 1'b0;
  logic         ch_rd_go     = 1'b0;
  logic [255:0] ch_data;
  logic [5:0]   ch_mon_count;
  logic         ch_mon_valid;
  logic         ch_ready;
  logic         ch_error;
  logic         ch_reg_req   = 1'b0;
  logic         ch_reg_we    = 1'b0;
  logic [3:0]   ch_reg_addr  = '0;
  logic [17:0]  ch_reg_wdata = '0;
  logic         ch_reg_ack;
  logic [17:0]  ch_reg_rdata;

  logic         scan_clk  = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  d2drx_chan dut (
    .rx_wclk       (rx_wclk),
    .rx_wrst_n     (rx_wrst_n),
    .afe_data      (afe_data),
    .afe_edge      (afe_edge),
    .afe_mon       (afe_mon),
    .afe_pi_code   (afe_pi_code),
    .afe_mon_phase (afe_mon_phase),
    .afe_mon_volt  (afe_mon_volt),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ch_rd_en      (ch_rd_en),
    .ch_rd_go      (ch_rd_go),
    .ch_data       (ch_data),
    .ch_mon_count  (ch_mon_count),
    .ch_mon_valid  (ch_mon_valid),
    .ch_ready      (ch_ready),
    .ch_error      (ch_error),
    .ch_reg_req    (ch_reg_req),
    .ch_reg_we     (ch_reg_we),
    .ch_reg_addr   (ch_reg_addr),
    .ch_reg_wdata  (ch_reg_wdata),
    .ch_reg_ack    (ch_reg_ack),
    .ch_reg_rdata  (ch_reg_rdata),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Front-end words
  // ==========================================================================
  logic [15:0] word = 16'hACE1;

  always @(posedge rx_wclk) begin
    #350.0 word = {word[14:0], word[15] ^ word[13] ^ word[12] ^ word[10]};
  end

  // The monitor word differs from the data word in up to four bits, so the
  // count lane carries changing counts.
  assign afe_data = {18{word}};
  assign afe_edge = {18{word ^ 16'h00FF}};
  assign afe_mon  = {18{word ^ {12'h000, word[3:0]}}};

  // ==========================================================================
  // Read cadence
  // ==========================================================================
  // The top's stream_out raises ch_rd_en on 8 core cycles in 9. ch_rd_go
  // stays low because no data lane is started in this run.
  int cadence = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      cadence  <= (cadence == 8) ? 0 : cadence + 1;
      ch_rd_en <= (cadence != 8);
    end
  end

  // ==========================================================================
  // Reset and sampling window
  // ==========================================================================
  // Sampling starts at the fourth edge of each clock after the last release,
  // because reset_sync releases a domain on the second edge and a sync2
  // crossing takes two more.
  logic released    = 1'b0;
  logic report      = 1'b0;
  logic core_active = 1'b0;
  logic wclk_active = 1'b0;
  int   core_edges  = 0;
  int   wclk_edges  = 0;
  int   cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 600;
    end
    repeat (RESET_CYCLES) @(posedge core_clk);
    #100.0 core_rst_n = 1'b1;
    #250.0 rx_wrst_n  = 1'b1;
    released = 1'b1;
  end

  always @(posedge core_clk) begin
    if (released) begin
      core_edges = core_edges + 1;
      if (core_edges == LATENCY_EDGES - 1) begin
        core_active <= 1'b1;
      end
    end
  end

  always @(posedge rx_wclk) begin
    if (released) begin
      wclk_edges = wclk_edges + 1;
      if (wclk_edges == LATENCY_EDGES - 1) begin
        wclk_active <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================
  x_monitor #(.NAME("afe_pi_code"), .CLOCK("rx_wclk"), .WIDTH(126)) u_pi_code (
    .clk (rx_wclk), .active (wclk_active), .qualifier (1'b1), .value (afe_pi_code), .report (report)
  );

  x_monitor #(.NAME("afe_mon_phase"), .CLOCK("rx_wclk"), .WIDTH(5)) u_mon_phase (
    .clk (rx_wclk), .active (wclk_active), .qualifier (1'b1), .value (afe_mon_phase), .report (report)
  );

  x_monitor #(.NAME("afe_mon_volt"), .CLOCK("rx_wclk"), .WIDTH(4)) u_mon_volt (
    .clk (rx_wclk), .active (wclk_active), .qualifier (1'b1), .value (afe_mon_volt), .report (report)
  );

  x_monitor #(.NAME("ch_mon_valid"), .CLOCK("core_clk")) u_mon_valid (
    .clk (core_clk), .active (core_active), .qualifier (1'b1), .value (ch_mon_valid), .report (report)
  );

  x_monitor #(.NAME("ch_ready"), .CLOCK("core_clk")) u_ready (
    .clk (core_clk), .active (core_active), .qualifier (1'b1), .value (ch_ready), .report (report)
  );

  x_monitor #(.NAME("ch_error"), .CLOCK("core_clk")) u_error (
    .clk (core_clk), .active (core_active), .qualifier (1'b1), .value (ch_error), .report (report)
  );

  x_monitor #(.NAME("ch_reg_ack"), .CLOCK("core_clk")) u_reg_ack (
    .clk (core_clk), .active (core_active), .qualifier (1'b1), .value (ch_reg_ack), .report (report)
  );

  x_monitor #(.NAME("scan_out"), .CLOCK("core_clk"), .WIDTH(8)) u_scan_out (
    .clk (core_clk), .active (core_active), .qualifier (1'b1), .value (scan_out), .report (report)
  );

  // Data buses, in the cycles that their valid marks. The lane words have no
  // valid of their own and follow a read strobe with ch_rd_go by one cycle.
  logic data_read = 1'b0;

  always @(posedge core_clk) begin
    data_read <= ch_rd_en & ch_rd_go;
  end

  x_monitor #(.NAME("ch_data"), .QUALIFIER("data_read"), .WIDTH(256)) u_data (
    .clk (core_clk), .active (core_active), .qualifier (data_read), .value (ch_data), .report (report)
  );

  x_monitor #(.NAME("ch_mon_count"), .QUALIFIER("ch_mon_valid"), .WIDTH(6)) u_mon_count (
    .clk (core_clk), .active (core_active), .qualifier (ch_mon_valid), .value (ch_mon_count),
    .report (report)
  );

  x_monitor #(.NAME("ch_reg_rdata"), .QUALIFIER("ch_reg_ack"), .WIDTH(18)) u_reg_rdata (
    .clk (core_clk), .active (core_active), .qualifier (ch_reg_ack), .value (ch_reg_rdata),
    .report (report)
  );

  // ==========================================================================
  // Register bus
  // ==========================================================================
  // Writing CTRL starts the loops and the count lane, so the outputs move
  // while they are sampled. The reads show that the bus answers.
  localparam logic [17:0] CTRL_RUN  = 18'h00003;
  localparam logic [17:0] MON_RESET = 18'h00110;

  int          failures = 0;
  logic [17:0] read_data;

  task automatic register_access(input logic write, input logic [3:0] address,
                                 input logic [17:0] value, output logic [17:0] result);
    int waited;
    ch_reg_req   = 1'b1;
    ch_reg_we    = write;
    ch_reg_addr  = address;
    ch_reg_wdata = value;
    waited       = 0;
    @(posedge core_clk);
    while (ch_reg_ack !== 1'b1 && waited < 100) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    result = ch_reg_rdata;
    if (ch_reg_ack !== 1'b1) begin
      $display("XSIM FAIL register %0d not acknowledged", address);
      failures = failures + 1;
    end
    #100.0;
    ch_reg_req = 1'b0;
    @(posedge core_clk);
    #100.0;
  endtask

  initial begin
    wait (core_active);
    repeat (20) @(posedge core_clk);
    #100.0;
    register_access(1'b1, 4'd0, CTRL_RUN, read_data);
    register_access(1'b0, 4'd2, '0, read_data);
    if (read_data !== MON_RESET) begin
      $display("XSIM FAIL MON read %h, expected %h", read_data, MON_RESET);
      failures = failures + 1;
    end
    register_access(1'b0, 4'd7, '0, read_data);
  end

  // ==========================================================================
  // Run and report
  // ==========================================================================
  initial begin
    wait (core_active);
    repeat (cycles) @(posedge core_clk);

    if (u_mon_count.samples == 0) begin
      $display("XSIM FAIL the count lane was never read");
      failures = failures + 1;
    end

    report = 1'b1;
    #1.0;
    $display("XSIM DONE d2drx_chan cycles %0d failures %0d", cycles, failures);
    $finish;
  end

endmodule
