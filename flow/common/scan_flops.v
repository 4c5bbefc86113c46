// ============================================================================
// scan_flops.v : Yosys map of plain flops onto scan flops
// ============================================================================

// SE and SI are tied low here. The floorplan hook moves SE onto scan_en and
// frees SI, which the stitch hook connects after global placement.

(* techmap_celltype = "DFFHQNx1_ASAP7_75t_L" *)
module scan_dffh_x1 (input CLK, input D, output QN);
  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

(* techmap_celltype = "DFFHQNx2_ASAP7_75t_L" *)
module scan_dffh_x2 (input CLK, input D, output QN);
  SDFHx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

(* techmap_celltype = "DFFHQNx3_ASAP7_75t_L" *)
module scan_dffh_x3 (input CLK, input D, output QN);
  SDFHx3_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

(* techmap_celltype = "DFFLQNx1_ASAP7_75t_L" *)
module scan_dffl_x1 (input CLK, input D, output QN);
  SDFLx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

(* techmap_celltype = "DFFLQNx2_ASAP7_75t_L" *)
module scan_dffl_x2 (input CLK, input D, output QN);
  SDFLx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

(* techmap_celltype = "DFFLQNx3_ASAP7_75t_L" *)
module scan_dffl_x3 (input CLK, input D, output QN);
  SDFLx3_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule
