// Bus side of the crossing. A new command is loaded into the request registers,
// offered on the valid/ready channel, and answered to the core side when the
// write is accepted or the read data returns. Read data is captured on the
// falling bus edge and held there, since only one command is outstanding.
module rv_bus_bridge #(
  parameter int ADDR_W = 32
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              command_toggle,
  input  logic              command_write,
  input  logic [ADDR_W-1:0] command_addr,
  input  logic [63:0]       command_wdata,
  input  logic [7:0]        command_wstrb,
  output logic              response_toggle,
  output logic [63:0]       response_data,

  output logic              bus_req_valid,
  input  logic              bus_req_ready,
  output logic              bus_req_write,
  output logic [ADDR_W-1:0] bus_req_addr,
  output logic [63:0]       bus_req_wdata,
  output logic [7:0]        bus_req_wstrb,
  input  logic              bus_resp_valid,
  input  logic [63:0]       bus_resp_data
);

  localparam logic [1:0] StateIdle = 2'd0, StateLoad = 2'd1, StateRequest = 2'd2, StateWait = 2'd3;

  logic [1:0] state;
  logic       command_seen;
  logic       load_request;
  logic       clk_request;

  // Falling-edge response capture
  logic        response_valid_fall;
  logic [63:0] response_data_fall;

  always_ff @(negedge clk) begin
    if (rst) response_valid_fall <= 1'b0;
    else response_valid_fall <= bus_resp_valid;
    if (bus_resp_valid) response_data_fall <= bus_resp_data;
  end

  // Control. The request buffer loads one cycle after the new command is seen,
  // from a bus-side state, because the clock gate must not take its enable
  // straight from the core domain.
  assign load_request = state == StateLoad;

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= StateIdle;
      command_seen    <= 1'b0;
      response_toggle <= 1'b0;
      bus_req_valid   <= 1'b0;
    end else begin
      case (state)
        StateIdle: if (command_toggle != command_seen) begin
          command_seen <= command_toggle;
          state        <= StateLoad;
        end
        StateLoad: begin
          bus_req_valid <= 1'b1;
          state         <= StateRequest;
        end
        StateRequest: if (bus_req_ready) begin
          bus_req_valid <= 1'b0;
          if (bus_req_write) begin
            response_toggle <= !response_toggle;
            state           <= StateIdle;
          end else begin
            state <= StateWait;
          end
        end
        StateWait: if (response_valid_fall) begin
          response_toggle <= !response_toggle;
          state           <= StateIdle;
        end
        default: state <= StateIdle;
      endcase
    end
  end

  // Gated request buffer
  tc_clock_gate u_gate_request (
    .clk      (clk),
    .enable   (load_request || rst),
    .scan_en  (scan_en),
    .clk_gated(clk_request)
  );

  always_ff @(posedge clk_request) begin
    if (rst) begin
      bus_req_write <= 1'b0;
      bus_req_addr  <= '0;
      bus_req_wstrb <= '0;
    end else begin
      bus_req_write <= command_write;
      bus_req_addr  <= command_addr;
      bus_req_wstrb <= command_wstrb;
    end
    bus_req_wdata <= command_wdata;
  end

  assign response_data = response_data_fall;

endmodule
