// Data, tag and state storage of one set-associative cache with 32-byte lines.
// Data sits in fakeram7_128x64 macros, one bank per 128 words of a way. Tags sit
// in fakeram7_64x25 or fakeram7_64x28 macros when TAG_MACRO names one, else in
// flops with the same one-cycle read latency. Valid, dirty and LRU are flops.
module rv_cache_array #(
  parameter int WAYS      = 2,
  parameter int SETS      = 64,
  parameter int TAG_W     = 21,
  parameter int TAG_MACRO = 0,
  localparam int SetBits  = $clog2(SETS),
  localparam int WayBits  = WAYS > 1 ? $clog2(WAYS) : 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 data_write,
  input  logic [WayBits-1:0]   data_way,
  input  logic [SetBits-1:0]   data_set,
  input  logic [1:0]           data_word,
  input  logic [63:0]          data_wdata,
  output logic [WAYS*64-1:0]   data_rdata,

  input  logic                 tag_write,
  input  logic [WayBits-1:0]   tag_way,
  input  logic [SetBits-1:0]   tag_set,
  input  logic [TAG_W-1:0]     tag_wdata,
  output logic [WAYS*TAG_W-1:0] tag_rdata,

  input  logic [SetBits-1:0]   state_set,
  output logic [WAYS-1:0]      valid,
  output logic [WAYS-1:0]      dirty,
  output logic [WayBits-1:0]   lru,
  input  logic                 fill,
  input  logic                 mark_dirty,
  input  logic                 touch,
  input  logic [WayBits-1:0]   state_way
);

  localparam int WordBits = SetBits + 2;
  localparam int Banks    = WordBits > 7 ? 1 << (WordBits - 7) : 1;
  localparam int BankBits = Banks > 1 ? $clog2(Banks) : 1;

  // Data banks
  logic [WordBits-1:0] word_address;
  logic [6:0]          macro_address;
  logic [BankBits-1:0] bank, bank_q;

  assign word_address = {data_set, data_word};

  if (Banks > 1) begin : g_banked
    assign macro_address = word_address[6:0];
    assign bank          = word_address[WordBits-1:7];
  end else begin : g_single
    assign macro_address = 7'(word_address);
    assign bank          = '0;
  end

  always_ff @(posedge clk) bank_q <= bank;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [63:0] bank_rdata [Banks];

    for (genvar index = 0; index < Banks; index++) begin : g_bank
      fakeram7_128x64 u_data (
        .clk    (clk),
        .ce_in  (1'b1),
        .we_in  (data_write && data_way == WayBits'(way) && bank == BankBits'(index)),
        .addr_in(macro_address),
        .wd_in  (data_wdata),
        .rd_out (bank_rdata[index])
      );
    end

    assign data_rdata[way*64 +: 64] = bank_rdata[bank_q];
  end

  // Tags
  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    logic tag_write_way;

    assign tag_write_way = tag_write && tag_way == WayBits'(way);

    if (TAG_MACRO == 25) begin : g_macro25
      logic [24:0] rd_out;

      fakeram7_64x25 u_tag (
        .clk    (clk),
        .ce_in  (1'b1),
        .we_in  (tag_write_way),
        .addr_in(6'(tag_set)),
        .wd_in  (25'(tag_wdata)),
        .rd_out (rd_out)
      );

      assign tag_rdata[way*TAG_W +: TAG_W] = rd_out[TAG_W-1:0];
    end else if (TAG_MACRO == 28) begin : g_macro28
      logic [27:0] rd_out;

      fakeram7_64x28 u_tag (
        .clk    (clk),
        .ce_in  (1'b1),
        .we_in  (tag_write_way),
        .addr_in(6'(tag_set)),
        .wd_in  (28'(tag_wdata)),
        .rd_out (rd_out)
      );

      assign tag_rdata[way*TAG_W +: TAG_W] = rd_out[TAG_W-1:0];
    end else begin : g_flops
      logic [TAG_W-1:0] tags [SETS];
      logic [TAG_W-1:0] tag_q;

      always_ff @(posedge clk) tag_q <= tags[tag_set];

      for (genvar set = 0; set < SETS; set++) begin : g_set
        logic clk_set;

        tc_clock_gate u_gate (
          .clk      (clk),
          .enable   (tag_write_way && tag_set == SetBits'(set)),
          .scan_en  (scan_en),
          .clk_gated(clk_set)
        );

        logic [TAG_W-1:0] set_tag;

        always_ff @(posedge clk_set) set_tag <= tag_wdata;

        assign tags[set] = set_tag;
      end

      assign tag_rdata[way*TAG_W +: TAG_W] = tag_q;
    end
  end

  // Valid, dirty and LRU
  logic [WAYS-1:0] valid_bits [SETS];
  logic [WAYS-1:0] dirty_bits [SETS];
  logic [SETS-1:0] lru_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int set = 0; set < SETS; set++) begin
        valid_bits[set] <= '0;
        dirty_bits[set] <= '0;
      end
      lru_bits <= '0;
    end else begin
      if (fill) begin
        valid_bits[state_set][state_way] <= 1'b1;
        dirty_bits[state_set][state_way] <= 1'b0;
      end
      if (mark_dirty) dirty_bits[state_set][state_way] <= 1'b1;
      if (touch) lru_bits[state_set] <= WAYS > 1 ? !state_way[0] : 1'b0;
    end
  end

  assign valid = valid_bits[state_set];
  assign dirty = dirty_bits[state_set];
  assign lru   = WayBits'(lru_bits[state_set]);

endmodule
