--- a/design.json
+++ b/design.json
@@ -101,7 +101,7 @@
     "plusargs": [
       "+test=workload",
       "+test=resets +seed=2",
-      "+test=stuck +seed=3",
+      "+test=revision +seed=3",
       "+test=closed +seed=4",
       "+test=skew +seed=5",
       "+test=offsets +seed=6",
--- a/tb/d2drx_tb.sv
+++ b/tb/d2drx_tb.sv
@@ -597,14 +597,14 @@
     return eye;
   endfunction
 
-  // failed wires by the default MARGIN of 8
+  // failed wires by the default MARGIN of 10
   function automatic logic [17:0] failed_wires(input int channel);
     logic [17:0] failed;
     int          width;
     failed = '0;
     for (int w = 0; w < wire_count; w++) begin
       width     = eye_width(expected_eye(channel, w));
-      failed[w] = (width < 8 || width == PHASES);
+      failed[w] = (width < 10 || width == PHASES);
     end
     return failed;
   endfunction
@@ -685,9 +685,10 @@
   // ==========================================================================
   // Run: stuck and dead wires
   // ==========================================================================
-  task automatic run_stuck();
+  task automatic run_stuck(input bit revision = 1'b0);
     logic [17:0] expected [CHANNELS];
     logic [17:0] failed;
+    logic [31:0] value;
     int          width;
     int          phase;
 
@@ -711,6 +712,16 @@
     set_wire(1, 16, 7, 0, 16, 4, FAULT_HIGH);
     set_wire(2, 11, 5, 0, 16, 4, FAULT_NOISE);
     expected = '{18'h0, 18'h1_0020, 18'h0_0800, 18'h0};
+
+    // A widest eye of 9 phases fails the MARGIN reset value of release 1.1
+    // and passed release 1.0's. A plain run of exactly 10 phases stays, as
+    // wire 9 with its two runs of 10 does in every channel.
+    if (revision) begin
+      set_eye(3, 6, 12, 9, 4, 3, -1);
+      set_eye(0, 13, 11, 10, 5, 2, -1);
+      expected[3] = 18'h0_0040;
+    end
+
     for (int c = 0; c < channel_count; c++) begin
       expect_retire[c] = expected[c];
       failed           = failed_wires(c);
@@ -718,7 +729,24 @@
         report_error($sformatf("model eyes of channel %0d fail wires %05h", c, failed));
     end
 
-    bring_up(1'b0, SCAN_LOOP);
+    if (revision) begin
+      power_on();
+      host.read1(REG_ID, value);
+      if (value !== 32'hD2D0_0101)
+        report_error($sformatf("ID %08h after reset, expected D2D00101", value));
+      host.read1(REG_MARGIN, value);
+      if (value !== 32'h0000_000A)
+        report_error($sformatf("MARGIN %08h after reset, expected 0000000A", value));
+      configure(1'b0, SCAN_LOOP);
+      start_training();
+      expect_link_up("revision", 400000);
+      host.read1(REG_STATUS, value);
+      if (value[3:0] != 4'(ST_LINK_UP) || !value[4] || value[11:8] != 4'h0)
+        report_error($sformatf("STATUS %08h after training, expected LINK_UP with no EXHAUSTED",
+                               value));
+    end else begin
+      bring_up(1'b0, SCAN_LOOP);
+    end
     for (int c = 0; c < CHANNELS; c++)
       if (map_seen[c] !== expected[c])
         report_error($sformatf("RETIRE[%0d] %05h in MAP_WAIT, expected %05h", c, map_seen[c],
@@ -949,7 +977,7 @@
     expect_response("ID", RSP_DONE, '{BLOCK_ID});
     expect_response("CONFIG reset", RSP_DONE, '{32'h0000_00F0});
     expect_response("SCAN_TIMING to LOOP reset", RSP_DONE,
-                    '{32'h0000_4018, 32'h8, 32'h1, 32'h0004_0084});
+                    '{32'h0000_4018, 32'hA, 32'h1, 32'h0004_0084});
     expect_response("RETIRE and LOCK reset", RSP_DONE, '{8{32'h0}});
 
     // requests refused while the training after reset runs
@@ -966,7 +994,7 @@
     // back-to-back writes and reads of the plain registers
     shadow[REG_CONFIG[2:0]]      = 32'h0000_00F0;
     shadow[REG_SCAN_TIMING[2:0]] = 32'h0000_4018;
-    shadow[REG_MARGIN[2:0]]      = 32'h0000_0008;
+    shadow[REG_MARGIN[2:0]]      = 32'h0000_000A;
     shadow[REG_TARGET[2:0]]      = 32'h0000_0001;
     for (int i = 0; i < 40; i++) begin
       address = 16'(random_range(2, 6));
@@ -1468,7 +1496,7 @@
       if (response != RSP_DONE || data.size() != 1 || data[0] != BLOCK_ID)
         report_error($sformatf("%s: ID read after release", name));
       host.take(response, data);
-      if (response != RSP_DONE || data.size() != 4 || data[0] != 32'h0000_4018 || data[1] != 32'h8
+      if (response != RSP_DONE || data.size() != 4 || data[0] != 32'h0000_4018 || data[1] != 32'hA
           || data[2] != 32'h1 || data[3] != 32'h0004_0084)
         report_error($sformatf("%s: SCAN_TIMING to LOOP not at reset values", name));
       host.read(REG_RETIRE, 8, response, data);
@@ -1638,7 +1666,7 @@
     expect_response({name, ": CONFIG write"}, RSP_DONE, empty);
     expect_response({name, ": ID read"}, RSP_DONE, '{BLOCK_ID});
     expect_response({name, ": SCAN_TIMING to LOOP read"}, RSP_DONE,
-                    '{32'h0000_4018, 32'h8, 32'h1, 32'h0004_0084});
+                    '{32'h0000_4018, 32'hA, 32'h1, 32'h0004_0084});
   endtask
 
   // ==========================================================================
@@ -1778,6 +1806,7 @@
       "workload":        run_workload();
       "resets":          run_resets();
       "stuck":           run_stuck();
+      "revision":        run_stuck(1'b1);
       "closed":          run_closed();
       "skew":            run_skew();
       "offsets":         run_offsets();
@@ -1811,7 +1840,7 @@
     int     beyond_phases;
     #1ns;
     limit_ns = WATCHDOG_NS;
-    if (test_name == "stuck" || test_name == "closed")
+    if (test_name == "stuck" || test_name == "closed" || test_name == "revision")
       limit_ns = SCAN_WATCHDOG_NS;
     if (test_name == "skew") begin
       if (!$value$plusargs("phases=%d", phases))
--- a/tb/d2drx_tb_pkg.sv
+++ b/tb/d2drx_tb_pkg.sv
@@ -28,7 +28,7 @@
 
   // inputs change this long after the core edge that samples them
   localparam realtime DRIVE_DELAY = 0.1ns;
-  localparam logic [31:0] BLOCK_ID = 32'hD2D0_0100;
+  localparam logic [31:0] BLOCK_ID = 32'hD2D0_0101;  // release 1.0: 32'hD2D0_0100
 
   // wire faults in the front-end model
   localparam int FAULT_NONE  = 0;
