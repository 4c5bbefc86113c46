--- a/tests/xsim/d2drx_xsim_tb.sv
+++ b/tests/xsim/d2drx_xsim_tb.sv
@@ -269,7 +269,7 @@
   // One request shows that the core side runs after reset, so that a design
   // held idle cannot pass by staying quiet.
   localparam logic [31:0] READ_ID  = {4'd1, 4'd5, 8'd0, 16'h0000};
-  localparam logic [31:0] BLOCK_ID = 32'hD2D0_0100;
+  localparam logic [31:0] BLOCK_ID = 32'hD2D0_0101;  // release 1.0: 32'hD2D0_0100
 
   int          failures = 0;
   logic [31:0] response [2];
