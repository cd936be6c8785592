// Behavioural model of the platform macro: one-cycle read, read-before-write, output unknown after a cycle without ce_in
module fakeram7_64x25 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [5:0]  addr_in,
  input  logic [24:0] wd_in,
  output logic [24:0] rd_out
);

  logic [24:0] mem [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
