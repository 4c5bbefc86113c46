diff --git a/rtl/chan_regs.sv b/rtl/chan_regs.sv
index e27adb1..3b5e60f 100644
--- a/rtl/chan_regs.sv
+++ b/rtl/chan_regs.sv
@@ -19,6 +19,7 @@ module chan_regs (
   input  logic [15:0] lane_at_target,
   input  logic [15:0] lane_overflow,
   input  logic [15:0] lane_underflow,
+  input  logic [15:0] lane_empty_read,
   input  logic        count_started,
   input  logic        count_at_target,
   input  logic        count_overflow,
@@ -103,13 +104,16 @@ module chan_regs (
   assign overflow_any  = (|lane_overflow) | count_overflow;
   assign underflow_any = (|lane_underflow) | count_underflow;
 
+  // A lane read while empty keeps its previous word on ch_data, so ch_error
+  // rises at that edge, from the read itself, and the output stage never
+  // marks the held word valid.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ch_ready <= 1'b0;
       ch_error <= 1'b0;
     end else begin
       ch_ready <= ctrl[CTRL_DESKEW] & (&lane_started) & (&lane_at_target);
-      ch_error <= |(lane_overflow | lane_underflow);
+      ch_error <= |(lane_overflow | lane_underflow | lane_empty_read);
     end
   end
 
diff --git a/rtl/d2drx_chan.sv b/rtl/d2drx_chan.sv
index 9f69d2e..7e7a7b5 100644
--- a/rtl/d2drx_chan.sv
+++ b/rtl/d2drx_chan.sv
@@ -126,6 +126,7 @@ module d2drx_chan (
   logic [15:0] lane_at_target;
   logic [15:0] lane_overflow;
   logic [15:0] lane_underflow;
+  logic [15:0] lane_empty_read;
   logic [15:0] lane_locked;
   logic [15:0] lane_timed_out;
   logic        count_started;
@@ -149,6 +150,7 @@ module d2drx_chan (
     .lane_at_target  (lane_at_target),
     .lane_overflow   (lane_overflow),
     .lane_underflow  (lane_underflow),
+    .lane_empty_read (lane_empty_read),
     .count_started   (count_started),
     .count_at_target (count_at_target),
     .count_overflow  (count_overflow),
@@ -265,7 +267,8 @@ module d2drx_chan (
       .started      (lane_started[l]),
       .at_target    (lane_at_target[l]),
       .overflow     (lane_overflow[l]),
-      .underflow    (lane_underflow[l])
+      .underflow    (lane_underflow[l]),
+      .empty_read   (lane_empty_read[l])
     );
   end
 
@@ -294,7 +297,8 @@ module d2drx_chan (
     .started      (count_started),
     .at_target    (count_at_target),
     .overflow     (count_overflow),
-    .underflow    (count_underflow)
+    .underflow    (count_underflow),
+    .empty_read   ()
   );
 
 endmodule
diff --git a/rtl/elastic_buf.sv b/rtl/elastic_buf.sv
index 22712ea..31aa864 100644
--- a/rtl/elastic_buf.sv
+++ b/rtl/elastic_buf.sv
@@ -27,7 +27,8 @@ module elastic_buf #(
   output logic             started,
   output logic             at_target,
   output logic             overflow,
-  output logic             underflow
+  output logic             underflow,
+  output logic             empty_read
 );
 
   localparam int PTR_BITS  = d2drx_pkg::PTR_BITS;
@@ -251,6 +252,11 @@ module elastic_buf #(
     .q   ({overflow_sync, started})
   );
 
+  // A read of an empty lane in this cycle. rd_data then keeps the lane's
+  // previous word, so the channel's error is raised from this at the same
+  // edge, and the underflow flag below follows it.
+  assign empty_read = rd_arm & rd_req & (fill == '0);
+
   // The word-clock flag is cleared when the arm reaches it, so only a rising
   // edge of the synchronized flag marks a new overflow.
   always_ff @(posedge rd_clk) begin
@@ -267,7 +273,7 @@ module elastic_buf #(
         if (overflow_sync & ~overflow_last) begin
           overflow <= 1'b1;
         end
-        if (rd_arm & rd_req & (fill == '0)) begin
+        if (empty_read) begin
           underflow <= 1'b1;
         end
       end
@@ -281,16 +287,25 @@ module elastic_buf #(
   // domain, which samples faster, changes at most one bit per edge. The copy
   // in rx_wclk can see two core steps within one rx_wclk period, so it is
   // held to a valid code that moves forward by at most two steps.
+  //
+  // The copies are checked only while the lane is armed on their side, which
+  // is where they are used: the overflow check reads the read pointer's copy
+  // only on a write, and only an armed lane is read. While a word clock
+  // stops in its reset, an unarmed lane's read pointer steps on to the write
+  // pointer, and a word clock that has not yet run leaves power-on values in
+  // the write pointer and both copies, so the copies may then jump.
   always_ff @(posedge wr_clk) begin
     if (wr_ptr_rst_n) begin
       if (write) begin
         assert (one_bit(wr_gray ^ to_gray(step(wr_index))))
           else $error("elastic_buf: write pointer step changes more than one bit");
       end
-      assert (to_gray(rd_index_sync) == rd_gray_sync)
-        else $error("elastic_buf: synchronized read pointer is not a folded Gray code");
-      assert (distance(rd_index_sync, to_index($past(rd_gray_sync))) <= PTR_BITS'(2))
-        else $error("elastic_buf: synchronized read pointer moves more than two steps");
+      if (wr_arm) begin
+        assert (to_gray(rd_index_sync) == rd_gray_sync)
+          else $error("elastic_buf: synchronized read pointer is not a folded Gray code");
+        assert (distance(rd_index_sync, to_index($past(rd_gray_sync))) <= PTR_BITS'(2))
+          else $error("elastic_buf: synchronized read pointer moves more than two steps");
+      end
     end
   end
 
@@ -300,8 +315,10 @@ module elastic_buf #(
         assert (one_bit(rd_gray ^ to_gray(step(rd_index))))
           else $error("elastic_buf: read pointer step changes more than one bit");
       end
-      assert ((wr_gray_sync == $past(wr_gray_sync)) || one_bit(wr_gray_sync ^ $past(wr_gray_sync)))
-        else $error("elastic_buf: synchronized write pointer changes more than one bit");
+      if (rd_arm) begin
+        assert ((wr_gray_sync == $past(wr_gray_sync)) || one_bit(wr_gray_sync ^ $past(wr_gray_sync)))
+          else $error("elastic_buf: synchronized write pointer changes more than one bit");
+      end
     end
   end
 
