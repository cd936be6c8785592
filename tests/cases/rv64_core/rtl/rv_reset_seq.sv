// Release order after reset: the divided clock starts with the core domain, the
// bus domain is held in reset for several bus edges, and the core logic is let
// go only after the bus side has left reset. The counter runs on the falling edge.
module rv_reset_seq (
  input  logic clk,
  input  logic rst_sync_n,
  output logic bus_release,
  output logic core_release
);

  logic [3:0] count;

  always_ff @(negedge clk) begin
    if (!rst_sync_n) count <= '0;
    else if (count != 4'hf) count <= count + 4'd1;
  end

  assign bus_release  = count[3];
  assign core_release = count == 4'hf;

endmodule
