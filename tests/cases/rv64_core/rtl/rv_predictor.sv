// Branch target buffer, 2-bit direction counters and a return address stack.
// The BTB names the kind of each control instruction, so a return is predicted
// from the stack and a branch from its counter. The stack is updated when the
// predicted instruction leaves fetch and is not repaired on a flush.
module rv_predictor #(
  parameter int VA_W        = 39,
  parameter int BTB_ENTRIES = 16,
  parameter int BHT_ENTRIES = 64,
  parameter int RAS_DEPTH   = 4,
  parameter int BTB_TAG_W   = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [VA_W-1:0] fetch_pc,
  output logic            predict_taken,
  output logic [VA_W-1:0] predict_target,
  input  logic            fetch_deliver,
  input  logic            update,
  input  logic [VA_W-1:0] update_pc,
  input  logic [1:0]      update_kind,
  input  logic            update_taken,
  input  logic [VA_W-1:0] update_target
);

  localparam int BtbBits = $clog2(BTB_ENTRIES);
  localparam int BhtBits = $clog2(BHT_ENTRIES);
  localparam int RasBits = $clog2(RAS_DEPTH);
  localparam logic [1:0] KindBranch = 2'd0, KindCall = 2'd2, KindReturn = 2'd3;

  logic [BTB_ENTRIES-1:0] btb_valid;
  logic [BTB_TAG_W-1:0]   btb_tag    [BTB_ENTRIES];
  logic [1:0]             btb_kind   [BTB_ENTRIES];
  logic [VA_W-3:0]        btb_target [BTB_ENTRIES];
  logic [1:0]             bht        [BHT_ENTRIES];
  logic [VA_W-3:0]        ras        [RAS_DEPTH];
  logic [RasBits-1:0]     ras_top;
  logic [RasBits:0]       ras_count;

  // Lookup
  logic [BtbBits-1:0] fetch_btb_index;
  logic [BhtBits-1:0] fetch_bht_index;
  logic               btb_hit;
  logic [1:0]         fetch_kind;

  assign fetch_btb_index = fetch_pc[2 +: BtbBits];
  assign fetch_bht_index = fetch_pc[2 +: BhtBits];
  assign btb_hit    = btb_valid[fetch_btb_index] &&
                      btb_tag[fetch_btb_index] == fetch_pc[2 + BtbBits +: BTB_TAG_W];
  assign fetch_kind = btb_kind[fetch_btb_index];

  // An empty stack predicts nothing, since its entries are not reset
  always_comb begin
    predict_taken  = btb_hit && (fetch_kind != KindBranch || bht[fetch_bht_index][1]) &&
                     !(fetch_kind == KindReturn && ras_count == '0);
    predict_target = {btb_target[fetch_btb_index], 2'b00};
    if (fetch_kind == KindReturn) predict_target = {ras[ras_top], 2'b00};
  end

  // Return stack
  logic [VA_W-1:0] return_pc;

  assign return_pc = fetch_pc + VA_W'(4);

  always_ff @(posedge clk) begin
    if (rst) begin
      ras_top   <= '0;
      ras_count <= '0;
    end else if (fetch_deliver && btb_hit && fetch_kind == KindCall) begin
      ras_top                       <= ras_top + 1'b1;
      ras[RasBits'(ras_top + 1'b1)] <= return_pc[VA_W-1:2];
      if (ras_count != (RasBits + 1)'(RAS_DEPTH)) ras_count <= ras_count + 1'b1;
    end else if (fetch_deliver && btb_hit && fetch_kind == KindReturn && ras_count != '0) begin
      ras_top   <= ras_top - 1'b1;
      ras_count <= ras_count - 1'b1;
    end
  end

  // Update from execute
  logic [BtbBits-1:0] update_btb_index;
  logic [BhtBits-1:0] update_bht_index;

  assign update_btb_index = update_pc[2 +: BtbBits];
  assign update_bht_index = update_pc[2 +: BhtBits];

  always_ff @(posedge clk) begin
    if (rst) begin
      btb_valid <= '0;
    end else if (update && update_taken) begin
      btb_valid[update_btb_index] <= 1'b1;
    end
  end

  for (genvar entry = 0; entry < BTB_ENTRIES; entry++) begin : g_btb
    logic clk_entry;

    tc_clock_gate u_gate (
      .clk      (clk),
      .enable   (update && update_taken && update_btb_index == BtbBits'(entry)),
      .scan_en  (scan_en),
      .clk_gated(clk_entry)
    );

    logic [BTB_TAG_W-1:0] entry_tag;
    logic [1:0]           entry_kind;
    logic [VA_W-3:0]      entry_target;

    always_ff @(posedge clk_entry) begin
      entry_tag    <= update_pc[2 + BtbBits +: BTB_TAG_W];
      entry_kind   <= update_kind;
      entry_target <= update_target[VA_W-1:2];
    end

    assign btb_tag[entry]    = entry_tag;
    assign btb_kind[entry]   = entry_kind;
    assign btb_target[entry] = entry_target;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < BHT_ENTRIES; entry++) bht[entry] <= 2'b01;
    end else if (update && update_kind == KindBranch) begin
      if (update_taken && bht[update_bht_index] != 2'b11)
        bht[update_bht_index] <= bht[update_bht_index] + 2'd1;
      else if (!update_taken && bht[update_bht_index] != 2'b00)
        bht[update_bht_index] <= bht[update_bht_index] - 2'd1;
    end
  end

endmodule
