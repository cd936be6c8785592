// DLLx1 with the wrong phase (transparent while the clock is high), for the cell check's failure case
`timescale 1ns/10ps
module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @* if (CLK) Q = D;
endmodule
