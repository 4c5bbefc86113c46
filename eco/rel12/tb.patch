diff --git a/tb/clock_source.sv b/tb/clock_source.sv
index 26f638c..96d7be9 100644
--- a/tb/clock_source.sv
+++ b/tb/clock_source.sv
@@ -8,7 +8,8 @@ module clock_source
   import d2drx_tb_pkg::*;
 (
   output logic core_clk,
-  output logic rx_wclk [CHANNELS]
+  output logic rx_wclk      [CHANNELS],
+  output logic partner_wclk [CHANNELS]
 );
 
   // Nine core periods make one frame of eight word-clock periods. The frame is
@@ -20,6 +21,7 @@ module clock_source
   longint phase_fs [CHANNELS];
   longint slip_fs  [CHANNELS];
   bit     running = 1'b0;
+  bit     stopped [CHANNELS] = '{CHANNELS{1'b0}};
 
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -56,8 +58,21 @@ module clock_source
   // capture mode: every functional clock stands high
   task automatic hold_high();
     core_clk = 1'b1;
-    for (int n = 0; n < CHANNELS; n++)
-      rx_wclk[n] = 1'b1;
+    for (int n = 0; n < CHANNELS; n++) begin
+      rx_wclk[n]      = 1'b1;
+      partner_wclk[n] = 1'b1;
+    end
+  endtask
+
+  // A stopped word clock stays low from its next rising edge on. The
+  // partner's clock keeps running, so the words sent meanwhile are lost and
+  // the channel keeps its phase and word count against the others.
+  task automatic stop(input int channel);
+    stopped[channel] = 1'b1;
+  endtask
+
+  task automatic restart(input int channel);
+    stopped[channel] = 1'b0;
   endtask
 
   // delay a word clock against core_clk
@@ -78,16 +93,20 @@ module clock_source
   for (genvar n = 0; n < CHANNELS; n++) begin : word_clock
     initial begin
       longint stretch_fs;
-      rx_wclk[n] = 1'b0;
+      rx_wclk[n]      = 1'b0;
+      partner_wclk[n] = 1'b0;
       wait (running);
       #(phase_fs[n]);
       slip_fs[n] += offset_fs[n];
       // A slip is taken before the low phase starts, so one asked for during
       // a low phase is not lost. Each low phase grows by 250 ps at most.
       forever begin
-        rx_wclk[n] = 1'b1;
+        partner_wclk[n] = 1'b1;
+        if (!stopped[n])
+          rx_wclk[n] = 1'b1;
         #(frame_fs / 16);
-        rx_wclk[n] = 1'b0;
+        partner_wclk[n] = 1'b0;
+        rx_wclk[n]      = 1'b0;
         stretch_fs  = (slip_fs[n] > frame_fs / 32) ? frame_fs / 32 : slip_fs[n];
         slip_fs[n] -= stretch_fs;
         #(frame_fs / 16 + stretch_fs);
diff --git a/tb/d2drx_tb.sv b/tb/d2drx_tb.sv
index cb6ec74..91e2b8b 100644
--- a/tb/d2drx_tb.sv
+++ b/tb/d2drx_tb.sv
@@ -40,11 +40,13 @@ module d2drx_tb;
   // Clocks
   // ==========================================================================
   logic core_clk;
-  logic rx_wclk [CHANNELS];
+  logic rx_wclk      [CHANNELS];
+  logic partner_wclk [CHANNELS];
 
   clock_source clocks (
-    .core_clk (core_clk),
-    .rx_wclk  (rx_wclk)
+    .core_clk     (core_clk),
+    .rx_wclk      (rx_wclk),
+    .partner_wclk (partner_wclk)
   );
 
   // scan_clk runs only in the capture-mode run
@@ -154,7 +156,7 @@ module d2drx_tb;
 
   for (genvar n = 0; n < CHANNELS; n++) begin : link
     link_model #(.CHANNEL(n)) u_model (
-      .wclk           (rx_wclk[n]),
+      .wclk           (partner_wclk[n]),
       .partner_retire (partner_retire[n]),
       .eot_armed      (eot_armed),
       .eot_index      (eot_index),
@@ -285,9 +287,13 @@ module d2drx_tb;
         for (int c = 0; c < CHANNELS; c++)
           for (int l = 0; l < LANES; l++)
             if (fa_data[256*c + 16*l +: 16] !== beat[256*c + 16*l +: 16])
-              report_error($sformatf("flit %0d channel %0d lane %0d: %04h, expected %04h",
+              report_error($sformatf("flit %0d channel %0d lane %0d: %04h, expected %04h%s",
                                      expected_flit - flit_base, c, l,
-                                     fa_data[256*c + 16*l +: 16], beat[256*c + 16*l +: 16]));
+                                     fa_data[256*c + 16*l +: 16], beat[256*c + 16*l +: 16],
+                                     (expected_flit != flit_base
+                                      && fa_data[256*c + 16*l +: 16]
+                                         === flit_word(expected_flit - 1, c, l))
+                                     ? ", the word of the flit before" : ""));
       end
       expected_flit++;
       valid_beats++;
@@ -663,6 +669,7 @@ module d2drx_tb;
   task automatic run_resets();
     int which;
 
+    wclk_late();
     default_wires();
     bring_up(1'b1, FAST_SETTLE);
     if ($value$plusargs("reset=%d", which)) begin
@@ -932,6 +939,7 @@ module d2drx_tb;
     end
 
     train_reset();
+    wclk_stop();
   endtask
 
   // ==========================================================================
@@ -1262,6 +1270,7 @@ module d2drx_tb;
     if (state != ST_LINK_UP)
       report_error($sformatf("training ended in state %0d, expected LINK_UP", state));
     wait_beats(2000);
+    underflow_drift();
   endtask
 
   // ==========================================================================
@@ -1757,6 +1766,153 @@ module d2drx_tb;
     end
   endtask
 
+  // ==========================================================================
+  // Word clocks that drift, stop or start late
+  // ==========================================================================
+  localparam int DRIFT_LIMIT_PS = 6000;
+
+  task automatic word_edges(input int channel, input int count);
+    repeat (count)
+      case (channel)
+        0:       @(posedge rx_wclk[0]);
+        1:       @(posedge rx_wclk[1]);
+        2:       @(posedge rx_wclk[2]);
+        default: @(posedge rx_wclk[3]);
+      endcase
+  endtask
+
+  // One channel's word clock and its words drift later by 1 ps every 1 to
+  // 6 edges until its lanes underflow. The scoreboard holds every valid beat
+  // to the partner's flit, so a beat that carries held words fails the run.
+  task automatic run_underflow_drift();
+    underflow_drift();
+  endtask
+
+  task automatic underflow_drift();
+    int          channel;
+    int          drift_ps;
+    logic [31:0] status;
+
+    channel = random_range(0, CHANNELS - 1);
+    default_wires();
+    bring_up(1'b1, FAST_SETTLE);
+    wait_beats(random_range(100, 400));
+
+    // drift until the link falls
+    drift_ps = 0;
+    while (fa_link_up === 1'b1 && drift_ps < DRIFT_LIMIT_PS) begin
+      word_edges(channel, random_range(1, 6));
+      clocks.slip(channel, 1000);
+      drift_ps++;
+    end
+    if (fa_link_up === 1'b1) begin
+      report_error($sformatf("underflow_drift: link up after %0d ps of drift in channel %0d",
+                             drift_ps, channel));
+      return;
+    end
+    $display("underflow_drift: channel %0d drifted %0d ps, link down after %0d flits", channel,
+             drift_ps, valid_beats);
+
+    host.read1(REG_STATUS, status);
+    if (status[15:12] != 4'(1 << channel))
+      report_error($sformatf("underflow_drift: STATUS %08h after the fall, expected ERROR %0d alone",
+                             status, channel));
+  endtask
+
+  // rx_wrstN_n asserted in LINK_UP, then its word clock stopped low
+  task automatic run_wclk_stop();
+    wclk_stop();
+  endtask
+
+  task automatic wclk_stop();
+    int          channel;
+    int          stop_delay;
+    int          stop_cycles;
+    logic [31:0] status;
+    string       name;
+
+    channel     = random_range(0, CHANNELS - 1);
+    stop_delay  = random_range(1, 3);
+    stop_cycles = random_range(50, 280);
+    name        = $sformatf("wclk_stop: rx_wclk%0d", channel);
+    default_wires();
+    bring_up(1'b1, FAST_SETTLE);
+    wait_beats(random_range(100, 400));
+
+    // assertion between two edges, the stop some edges later
+    random_phase();
+    rx_wrst_n[channel] = 1'b0;
+    for (int k = 1; k <= stop_delay + stop_cycles; k++) begin
+      @(posedge core_clk);
+      if (k == stop_delay)
+        clocks.stop(channel);
+      #(POST_EDGE);
+      if (k >= CHANNEL_DROP_LATE && (fa_valid !== 1'b0 || fa_link_up !== 1'b0))
+        report_error($sformatf("%s: fa_valid %b fa_link_up %b at core edge %0d of the reset",
+                               name, fa_valid, fa_link_up, k));
+    end
+    host.read1(REG_STATUS, status);
+    if (status[3:0] != 4'(ST_SETTLE) || status[4])
+      report_error($sformatf("%s: STATUS %08h with the clock stopped, expected SETTLE", name,
+                             status));
+    $display("%s stopped about %0d core cycles, %0d after rx_wrst%0d_n", name, stop_cycles,
+             stop_delay, channel);
+
+    // clock back, release 20 cycles later
+    clocks.restart(channel);
+    wait_cycles(19);
+    random_phase();
+    rx_wrst_n[channel] = 1'b1;
+    expect_link_up($sformatf("%s restarted", name));
+    wait_beats(300);
+  endtask
+
+  // One word clock held low from power-on. main stops it before the clocks
+  // start, so that its domain never sees an edge before core_rst_n rises.
+  int late_channel = 0;
+
+  task automatic run_wclk_late();
+    wclk_late();
+  endtask
+
+  task automatic wclk_late();
+    logic [3:0]  running;
+    logic [31:0] status;
+    string       name;
+
+    running = 4'hF & ~4'(1 << late_channel);
+    name    = $sformatf("wclk_late: rx_wclk%0d", late_channel);
+    default_wires();
+
+    // resets of the running clocks released, then core_rst_n
+    core_rst_n = 1'b0;
+    rx_wrst_n  = 4'h0;
+    wait_cycles(6);
+    check_reset_ports(running, 1'b1, name);
+    random_phase();
+    rx_wrst_n = running;
+    wait_cycles(4);
+    random_phase();
+    core_rst_n = 1'b1;
+    wait_cycles(2);
+    configure(1'b1, FAST_SETTLE);
+    start_training();
+
+    // held at SETTLE until the late clock starts
+    wait_cycles(random_range(200, 500));
+    host.read1(REG_STATUS, status);
+    if (status[3:0] != 4'(ST_SETTLE) || status[4])
+      report_error($sformatf("%s: STATUS %08h before the clock starts, expected SETTLE", name,
+                             status));
+    random_phase();
+    clocks.restart(late_channel);
+    wait_cycles(19);
+    random_phase();
+    rx_wrst_n[late_channel] = 1'b1;
+    expect_link_up($sformatf("%s started late", name));
+    wait_beats(300);
+  endtask
+
   // ==========================================================================
   // Partner patterns against the model's first words
   // ==========================================================================
@@ -1795,6 +1951,10 @@ module d2drx_tb;
     base_phase = random_range(0, 999_000 - spread);
     for (int n = 0; n < CHANNELS; n++)
       phases[n] = longint'(base_phase + random_range(0, spread));
+    if (test_name == "wclk_late" || test_name == "resets") begin
+      late_channel = random_range(0, CHANNELS - 1);
+      clocks.stop(late_channel);
+    end
     // capture mode holds core_clk and the word clocks low
     if (test_name != "scan_clock")
       clocks.start(phases);
@@ -1820,6 +1980,9 @@ module d2drx_tb;
       "chan_reset_edge": run_chan_reset_edge();
       "train_reset":     run_train_reset();
       "drive_reset":     run_drive_reset();
+      "underflow_drift": run_underflow_drift();
+      "wclk_stop":       run_wclk_stop();
+      "wclk_late":       run_wclk_late();
       default:           report_error($sformatf("unknown test %s", test_name));
     endcase
 
