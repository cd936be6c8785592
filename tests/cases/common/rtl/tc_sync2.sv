// Two-stage synchronizer; stage 1 drives only stage 2, so QN inversions cancel
module tc_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_n;

  DFFHQNx1_ASAP7_75t_R u_stage1 (.CLK(clk), .D(d), .QN(stage1_n));
  DFFHQNx1_ASAP7_75t_R u_stage2 (.CLK(clk), .D(stage1_n), .QN(q));

endmodule
