// Divide-by-two with synchronous reset, output taken after a buffer
module tc_clock_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic clk_div
);

  logic state_n;
  logic reset;
  logic next;

  // Reset forces state_n low, so the divided clock idles low
  INVx1_ASAP7_75t_R u_rst_inv (.A(rst_n), .Y(reset));
  OR2x2_ASAP7_75t_R u_next (.A(state_n), .B(reset), .Y(next));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(next), .QN(state_n));
  BUFx2_ASAP7_75t_R u_buf (.A(state_n), .Y(clk_div));

endmodule
