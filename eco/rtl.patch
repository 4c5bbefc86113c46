diff --git a/rtl/d2drx_pkg.sv b/rtl/d2drx_pkg.sv
index 05bf49f..fb91004 100644
--- a/rtl/d2drx_pkg.sv
+++ b/rtl/d2drx_pkg.sv
@@ -25,7 +25,7 @@ package d2drx_pkg;
   localparam int CHAINS      = CHANNELS * CHAINS_CHAN + CHAINS_TOP;
 
   localparam logic [15:0] EOT_WORD = 16'hFFFF;
-  localparam logic [31:0] BLOCK_ID = 32'hD2D0_0100;
+  localparam logic [31:0] BLOCK_ID = 32'hD2D0_0101;
 
   // ==========================================================================
   // Training pattern seeds
diff --git a/rtl/mgmt_decoder.sv b/rtl/mgmt_decoder.sv
index cdf7780..cfe03c8 100644
--- a/rtl/mgmt_decoder.sv
+++ b/rtl/mgmt_decoder.sv
@@ -214,7 +214,7 @@ module mgmt_decoder
       scan_channels <= 4'hF;
       settle_cycles <= 8'd24;
       dwell_beats   <= 16'd64;
-      margin        <= 6'd8;
+      margin        <= 6'd10;
       target_fill   <= 4'd1;
       loop_gain     <= 8'h84;
       loop_settle   <= 16'd1024;
