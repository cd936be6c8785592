// Core side of the bus crossing. One client at a time (lowest index first)
// hands a single-word command to the bus side by flipping command_toggle. The
// command is the owner's request, which the owner holds steady until done. The
// bus side answers every command, reads and writes alike, by flipping
// response_toggle. The answer is staged on the falling core edge and captured
// again on the rising edge before any client logic sees it.
module rv_bus_port #(
  parameter int ADDR_W  = 32,
  parameter int CLIENTS = 3
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_fall,

  input  logic [CLIENTS-1:0]        request,
  input  logic [CLIENTS-1:0]        request_write,
  input  logic [CLIENTS*ADDR_W-1:0] request_addr,
  input  logic [CLIENTS*64-1:0]     request_wdata,
  input  logic [CLIENTS*8-1:0]      request_wstrb,
  output logic [CLIENTS-1:0]        done,
  output logic [63:0]               rdata,

  output logic                      command_toggle,
  output logic                      command_write,
  output logic [ADDR_W-1:0]         command_addr,
  output logic [63:0]               command_wdata,
  output logic [7:0]                command_wstrb,
  input  logic                      response_toggle,
  input  logic [63:0]               response_data
);

  localparam int OwnerBits = $clog2(CLIENTS);

  logic                 busy;
  logic [OwnerBits-1:0] owner;
  logic                 response_seen;
  logic                 staged_toggle;
  logic [63:0]          staged_data;
  logic                 captured_toggle;
  logic [63:0]          captured_data;

  // Falling-edge staging
  always_ff @(negedge clk) begin
    if (rst_fall) staged_toggle <= 1'b0;
    else staged_toggle <= response_toggle;
    staged_data <= response_data;
  end

  // Rising-edge capture
  // The stall and refill logic behind done and rdata is deep, so it must not
  // start from the falling edge with only half a cycle to the next rising one.
  always_ff @(posedge clk) begin
    if (rst) captured_toggle <= 1'b0;
    else captured_toggle <= staged_toggle;
    captured_data <= staged_data;
  end

  // Grant
  logic [OwnerBits-1:0] pick;

  always_comb begin
    pick = '0;
    for (int client = CLIENTS - 1; client >= 0; client--)
      if (request[client]) pick = OwnerBits'(client);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy           <= 1'b0;
      owner          <= '0;
      command_toggle <= 1'b0;
      response_seen  <= 1'b0;
    end else if (!busy) begin
      if (|request) begin
        busy           <= 1'b1;
        owner          <= pick;
        command_toggle <= !command_toggle;
      end
    end else if (captured_toggle != response_seen) begin
      busy          <= 1'b0;
      response_seen <= captured_toggle;
    end
  end

  always_comb begin
    done = '0;
    if (busy && captured_toggle != response_seen) done[owner] = 1'b1;
  end

  assign rdata         = captured_data;
  assign command_write = request_write[owner];
  assign command_addr  = request_addr[owner*ADDR_W +: ADDR_W];
  assign command_wdata = request_wdata[owner*64 +: 64];
  assign command_wstrb = request_wstrb[owner*8 +: 8];

endmodule
