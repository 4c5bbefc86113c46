// ============================================================================
// sync2_slip_check.sv : slip models against a Gray counter and resets
// ============================================================================

`timescale 1ps/1fs

module sync2_slip_check;

  localparam int EDGES    = 20000;
  localparam int RELEASES = 400;

  int      percent;
  int      window_ps;
  realtime window;
  int      errors = 0;

  initial begin
    if (!$value$plusargs("slip_percent=%d", percent))
      percent = 50;
    if (!$value$plusargs("slip_window_ps=%d", window_ps))
      window_ps = 111;
    window = real'(window_ps);
  end

  function automatic bit in_window(input realtime change_time);
    return window == 0.0 || $realtime - change_time <= window;
  endfunction

  function automatic void fail(input string message);
    if (errors < 10)
      $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endfunction

  // ==========================================================================
  // Gray counter at 889 ps into a 1000 ps clock
  // ==========================================================================
  logic       source_clk = 1'b0;
  logic       sink_clk   = 1'b0;
  logic [4:0] count      = '0;
  logic [4:0] gray;
  logic [4:0] q;

  assign gray = count ^ (count >> 1);

  sync2 #(
    .WIDTH (5)
  ) u_sync (
    .clk (sink_clk),
    .d   (gray),
    .q   (q)
  );

  always #444.5 source_clk = ~source_clk;
  always #500   sink_clk   = ~sink_clk;

  always @(posedge source_clk)
    count <= count + 5'd1;

  // value before the latest change since the last sink edge
  logic [4:0] latest;
  logic [4:0] prior;
  bit         moved;
  realtime    moved_time;

  always @(gray) begin
    prior      = latest;
    latest     = gray;
    moved      = 1'b1;
    moved_time = $realtime;
  end

  // Each edge takes the input or, when its latest change lies in the window
  // and slips, the value before that change. The output shows the choice
  // one edge later.
  logic [4:0] choice_now   [2];
  logic [4:0] choice_early [2];
  int         edges        = 0;
  int         changed      = 0;
  int         slipped      = 0;

  always @(posedge sink_clk) begin
    edges++;
    if (edges > 4) begin
      if (q !== choice_early[1] && q !== choice_now[1])
        fail($sformatf("q %02h, expected %02h or %02h", q, choice_now[1], choice_early[1]));
      else if (choice_early[1] !== choice_now[1]) begin
        changed++;
        if (q === choice_early[1])
          slipped++;
      end
    end
    choice_now[1]   = choice_now[0];
    choice_early[1] = choice_early[0];
    choice_now[0]   = gray;
    choice_early[0] = (moved && in_window(moved_time)) ? prior : gray;
    latest          = gray;
    moved           = 1'b0;
  end

  // ==========================================================================
  // Reset releases at random points
  // ==========================================================================
  logic arst_n = 1'b0;
  logic rst_n;
  int   late_releases     = 0;
  int   eligible_releases = 0;

  reset_sync u_reset (
    .clk    (sink_clk),
    .arst_n (arst_n),
    .rst_n  (rst_n)
  );

  initial begin
    int unsigned state;
    int          latency;
    bit          eligible;
    state = 32'h2545_F491;
    #3000;
    for (int n = 0; n < RELEASES; n++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      #(real'(state % 997) + 0.5);
      arst_n = 1'b0;
      #1;
      if (rst_n !== 1'b0)
        fail("rst_n not low at once on assertion");

      // release up to 150 ps before an edge, mostly inside the window
      @(posedge sink_clk);
      @(posedge sink_clk);
      #(1000.0 - real'(state % 150) - 0.25);
      arst_n   = 1'b1;
      eligible = window == 0.0 || real'(state % 150) + 0.25 <= window;
      latency  = 0;
      while (rst_n !== 1'b1 && latency < 5) begin
        @(posedge sink_clk);
        #1;
        latency++;
      end
      if (eligible)
        eligible_releases++;
      if (latency == 3 && eligible)
        late_releases++;
      else if (latency != 2)
        fail($sformatf("rst_n high %0d edges after a release %0.2f ps before the edge", latency,
                       real'(state % 150) + 0.25));
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  // The share of late changes in the window must lie within 10 points of
  // +slip_percent. Changes outside it never slip.
  function automatic bit near(input int part, input int whole);
    return whole > 0 && part * 100 >= (percent - 10) * whole && part * 100 <= (percent + 10) * whole;
  endfunction

  initial begin
    wait (edges == EDGES);
    $display("sync2: %0d of %0d changes in the window late, reset_sync: %0d of %0d releases late",
             slipped, changed, late_releases, eligible_releases);
    if (!near(slipped, changed))
      fail($sformatf("%0d of %0d changes late at %0d%%", slipped, changed, percent));
    if (!near(late_releases, eligible_releases))
      fail($sformatf("%0d of %0d releases late at %0d%%", late_releases, eligible_releases, percent));
    if (errors == 0)
      $display("CHECK PASS");
    else
      $display("CHECK FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
