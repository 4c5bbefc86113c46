// ============================================================================
// d2drx_xsim_tb.sv : four-state reset check of the top level
// ============================================================================

`timescale 1ps/1fs

module d2drx_xsim_tb;

  localparam int CHANNELS      = 4;
  localparam int LATENCY_EDGES = 4;
  localparam int RESET_CYCLES  = 16;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The two core half periods add up to 888.889 ps. The word clocks start at
  // unrelated phases because they are asynchronous to each other.
  logic                core_clk = 1'b0;
  logic [CHANNELS-1:0] rx_wclk  = '0;

  initial begin
    forever begin
      #444.444 core_clk = 1'b1;
      #444.445 core_clk = 1'b0;
    end
  end

  for (genvar n = 0; n < CHANNELS; n++) begin : word_clock
    initial begin
      #(130.0 + 217.0 * n);
      forever begin
        #500.0 rx_wclk[n] = ~rx_wclk[n];
      end
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                core_rst_n = 1'b0;
  logic [CHANNELS-1:0] rx_wrst_n  = '0;

  logic [287:0] afe_data [CHANNELS];
  logic [287:0] afe_edge [CHANNELS];
  logic [287:0] afe_mon  [CHANNELS];
  logic [125:0] afe_pi_code [CHANNELS];
  logic [4:0]   afe_mon_phase [CHANNELS];
  logic [3:0]   afe_mon_volt [CHANNELS];

  logic [1023:0] fa_data;
  logic          fa_valid;
  logic          fa_link_up;
  logic          fa_retrain = 1'b0;

  logic [31:0] mgmt_req_data  = '0;
  logic        mgmt_req_valid = 1'b0;
  logic        mgmt_req_last  = 1'b0;
  logic        mgmt_req_ready;
  logic [31:0] mgmt_rsp_data;
  logic        mgmt_rsp_valid;
  logic        mgmt_rsp_last;
  logic        mgmt_rsp_ready = 1'b1;

  logic        scan_clk  = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [35:0] scan_in   = '0;
  logic [35:0] scan_out;

  d2drx dut (
    .rx_wclk0       (rx_wclk[0]),
    .rx_wrst0_n     (rx_wrst_n[0]),
    .afe0_data      (afe_data[0]),
    .afe0_edge      (afe_edge[0]),
    .afe0_mon       (afe_mon[0]),
    .afe0_pi_code   (afe_pi_code[0]),
    .afe0_mon_phase (afe_mon_phase[0]),
    .afe0_mon_volt  (afe_mon_volt[0]),
    .rx_wclk1       (rx_wclk[1]),
    .rx_wrst1_n     (rx_wrst_n[1]),
    .afe1_data      (afe_data[1]),
    .afe1_edge      (afe_edge[1]),
    .afe1_mon       (afe_mon[1]),
    .afe1_pi_code   (afe_pi_code[1]),
    .afe1_mon_phase (afe_mon_phase[1]),
    .afe1_mon_volt  (afe_mon_volt[1]),
    .rx_wclk2       (rx_wclk[2]),
    .rx_wrst2_n     (rx_wrst_n[2]),
    .afe2_data      (afe_data[2]),
    .afe2_edge      (afe_edge[2]),
    .afe2_mon       (afe_mon[2]),
    .afe2_pi_code   (afe_pi_code[2]),
    .afe2_mon_phase (afe_mon_phase[2]),
    .afe2_mon_volt  (afe_mon_volt[2]),
    .rx_wclk3       (rx_wclk[3]),
    .rx_wrst3_n     (rx_wrst_n[3]),
    .afe3_data      (afe_data[3]),
    .afe3_edge      (afe_edge[3]),
    .afe3_mon       (afe_mon[3]),
    .afe3_pi_code   (afe_pi_code[3]),
    .afe3_mon_phase (afe_mon_phase[3]),
    .afe3_mon_volt  (afe_mon_volt[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fa_data        (fa_data),
    .fa_valid       (fa_valid),
    .fa_link_up     (fa_link_up),
    .fa_retrain     (fa_retrain),
    .mgmt_req_data  (mgmt_req_data),
    .mgmt_req_valid (mgmt_req_valid),
    .mgmt_req_last  (mgmt_req_last),
    .mgmt_req_ready (mgmt_req_ready),
    .mgmt_rsp_data  (mgmt_rsp_data),
    .mgmt_rsp_valid (mgmt_rsp_valid),
    .mgmt_rsp_last  (mgmt_rsp_last),
    .mgmt_rsp_ready (mgmt_rsp_ready),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Front-end words
  // ==========================================================================
  // Each channel sends a known 16-bit LFSR sequence on every wire, launched
  // 350 ps after its word clock rises as the front end does.
  for (genvar n = 0; n < CHANNELS; n++) begin : front_end
    logic [15:0] word = 16'hACE1 ^ 16'(n);

    always @(posedge rx_wclk[n]) begin
      #350.0 word = {word[14:0], word[15] ^ word[13] ^ word[12] ^ word[10]};
    end

    assign afe_data[n] = {18{word}};
    assign afe_edge[n] = {18{word ^ 16'h00FF}};
    assign afe_mon[n]  = {18{word}};
  end

  // ==========================================================================
  // Reset and sampling window
  // ==========================================================================
  // The resets are released one after another between clock edges. Sampling
  // starts at the fourth edge of each clock after the last release, because
  // reset_sync releases a domain on the second edge and a sync2 crossing
  // takes two more.
  logic                released    = 1'b0;
  logic                report      = 1'b0;
  logic                core_active = 1'b0;
  logic [CHANNELS-1:0] wclk_active = '0;
  int                  core_edges  = 0;
  int                  cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 600;
    end
    repeat (RESET_CYCLES) @(posedge core_clk);
    #100.0 core_rst_n = 1'b1;
    for (int n = 0; n < CHANNELS; n++) begin
      #250.0 rx_wrst_n[n] = 1'b1;
    end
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

  for (genvar n = 0; n < CHANNELS; n++) begin : word_window
    int edges = 0;

    always @(posedge rx_wclk[n]) begin
      if (released) begin
        edges = edges + 1;
        if (edges == LATENCY_EDGES - 1) begin
          wclk_active[n] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================
  for (genvar n = 0; n < CHANNELS; n++) begin : channel_monitor
    localparam logic [7:0] DIGIT = 8'("0" + n);

    x_monitor #(
      .NAME  ({"afe", DIGIT, "_pi_code"}),
      .CLOCK ({"rx_wclk", DIGIT}),
      .WIDTH (126)
    ) u_pi_code (
      .clk       (rx_wclk[n]),
      .active    (wclk_active[n]),
      .qualifier (1'b1),
      .value     (afe_pi_code[n]),
      .report    (report)
    );

    x_monitor #(
      .NAME  ({"afe", DIGIT, "_mon_phase"}),
      .CLOCK ({"rx_wclk", DIGIT}),
      .WIDTH (5)
    ) u_mon_phase (
      .clk       (rx_wclk[n]),
      .active    (wclk_active[n]),
      .qualifier (1'b1),
      .value     (afe_mon_phase[n]),
      .report    (report)
    );

    x_monitor #(
      .NAME  ({"afe", DIGIT, "_mon_volt"}),
      .CLOCK ({"rx_wclk", DIGIT}),
      .WIDTH (4)
    ) u_mon_volt (
      .clk       (rx_wclk[n]),
      .active    (wclk_active[n]),
      .qualifier (1'b1),
      .value     (afe_mon_volt[n]),
      .report    (report)
    );
  end

  x_monitor #(.NAME("fa_valid"), .CLOCK("core_clk")) u_fa_valid (
    .clk (core_clk), .active (core_active), .qualifier (1'b1), .value (fa_valid), .report (report)
  );

  x_monitor #(.NAME("fa_link_up"), .CLOCK("core_clk")) u_fa_link_up (
    .clk (core_clk), .active (core_active), .qualifier (1'b1), .value (fa_link_up), .report (report)
  );

  x_monitor #(.NAME("mgmt_req_ready"), .CLOCK("core_clk")) u_mgmt_req_ready (
    .clk (core_clk), .active (core_active), .qualifier (1'b1), .value (mgmt_req_ready), .report (report)
  );

  x_monitor #(.NAME("mgmt_rsp_valid"), .CLOCK("core_clk")) u_mgmt_rsp_valid (
    .clk (core_clk), .active (core_active), .qualifier (1'b1), .value (mgmt_rsp_valid), .report (report)
  );

  x_monitor #(.NAME("mgmt_rsp_last"), .CLOCK("core_clk")) u_mgmt_rsp_last (
    .clk (core_clk), .active (core_active), .qualifier (1'b1), .value (mgmt_rsp_last), .report (report)
  );

  x_monitor #(.NAME("scan_out"), .CLOCK("core_clk"), .WIDTH(36)) u_scan_out (
    .clk (core_clk), .active (core_active), .qualifier (1'b1), .value (scan_out), .report (report)
  );

  // Data buses, in the cycles that their valid marks
  x_monitor #(.NAME("fa_data"), .QUALIFIER("fa_valid"), .WIDTH(1024)) u_fa_data (
    .clk (core_clk), .active (core_active), .qualifier (fa_valid), .value (fa_data), .report (report)
  );

  x_monitor #(.NAME("mgmt_rsp_data"), .QUALIFIER("mgmt_rsp_valid"), .WIDTH(32)) u_mgmt_rsp_data (
    .clk (core_clk), .active (core_active), .qualifier (mgmt_rsp_valid), .value (mgmt_rsp_data),
    .report (report)
  );

  // ==========================================================================
  // Management read of ID
  // ==========================================================================
  // One request shows that the core side runs after reset, so that a design
  // held idle cannot pass by staying quiet.
  localparam logic [31:0] READ_ID  = {4'd1, 4'd5, 8'd0, 16'h0000};
  localparam logic [31:0] BLOCK_ID = 32'hD2D0_0100;

  int          failures = 0;
  logic [31:0] response [2];
  int          words    = 0;

  initial begin
    wait (core_active);
    repeat (40) @(posedge core_clk);
    #100.0;
    mgmt_req_data  = READ_ID;
    mgmt_req_valid = 1'b1;
    mgmt_req_last  = 1'b1;
    @(posedge core_clk);
    while (mgmt_req_ready !== 1'b1) begin
      @(posedge core_clk);
    end
    #100.0;
    mgmt_req_valid = 1'b0;
    mgmt_req_last  = 1'b0;
  end

  always @(posedge core_clk) begin
    if (mgmt_rsp_valid === 1'b1 && words < 2) begin
      response[words] = mgmt_rsp_data;
      words           = words + 1;
    end
  end

  // ==========================================================================
  // Run and report
  // ==========================================================================
  initial begin
    wait (core_active);
    repeat (cycles) @(posedge core_clk);

    if (words != 2) begin
      $display("XSIM FAIL management read of ID returned %0d words", words);
      failures = failures + 1;
    end else if (response[1] !== BLOCK_ID) begin
      $display("XSIM FAIL management read of ID returned %h", response[1]);
      failures = failures + 1;
    end

    report = 1'b1;
    #1.0;
    $display("XSIM DONE d2drx cycles %0d failures %0d", cycles, failures);
    $finish;
  end

endmodule
