// Our SDFLx1 model clocked on the wrong edge, for the cell check's failure case
`timescale 1ns/10ps
module own_SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule
