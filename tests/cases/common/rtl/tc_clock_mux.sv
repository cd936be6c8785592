// Glitch-prone static clock select, switched only while both clocks are quiet
module tc_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  output logic clk_out
);

  logic select_a;

  INVx1_ASAP7_75t_R u_inv (.A(select_b), .Y(select_a));
  AO22x2_ASAP7_75t_R u_mux (.A1(clk_a), .A2(select_a), .B1(clk_b), .B2(select_b), .Y(clk_out));

endmodule
