// Single-cycle ALU. One adder serves add, subtract, compares and branches. The
// barrel shifter exists only with FAST_SHIFT; without it shifts are sent to
// the iterative unit.
module rv_alu #(
  parameter bit FAST_SHIFT = 1
) (
  input  logic [3:0]  op,
  input  logic        word,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] result,
  output logic        equal,
  output logic        less,
  output logic        less_unsigned
);

  localparam logic [3:0] OpAdd = 4'd0, OpSub = 4'd1, OpSll = 4'd2, OpSlt = 4'd3, OpSltu = 4'd4,
                         OpXor = 4'd5, OpSrl = 4'd6, OpSra = 4'd7, OpOr = 4'd8, OpAnd = 4'd9;

  logic        subtract;
  logic [64:0] sum;

  assign subtract      = op != OpAdd;
  assign sum           = {1'b0, a} + {1'b0, subtract ? ~b : b} + {64'b0, subtract};
  assign equal         = sum[63:0] == '0;
  assign less_unsigned = !sum[64];
  assign less          = (a[63] != b[63]) ? a[63] : sum[63];

  logic [63:0] shift_out;

  if (FAST_SHIFT) begin : g_shifter
    // One right shifter serves both directions by bit reversal
    logic [5:0]  amount;
    logic [63:0] shift_in;
    logic [64:0] shifted;
    logic        fill;

    assign amount = word ? {1'b0, b[4:0]} : b[5:0];
    assign fill   = op == OpSra && (word ? a[31] : a[63]);

    function automatic logic [63:0] reverse(logic [63:0] value);
      for (int index = 0; index < 64; index++) reverse[index] = value[63 - index];
    endfunction

    always_comb begin
      if (op == OpSll) shift_in = reverse(a);
      else if (!word) shift_in = a;
      else shift_in = {{32{op == OpSra && a[31]}}, a[31:0]};
    end

    assign shifted   = $signed({fill, shift_in}) >>> amount;
    assign shift_out = op == OpSll ? reverse(shifted[63:0]) : shifted[63:0];
  end else begin : g_no_shifter
    assign shift_out = '0;
  end

  logic [63:0] raw;

  always_comb begin
    case (op)
      OpAdd,
      OpSub:   raw = sum[63:0];
      OpSll,
      OpSrl,
      OpSra:   raw = shift_out;
      OpSlt:   raw = {63'b0, less};
      OpSltu:  raw = {63'b0, less_unsigned};
      OpXor:   raw = a ^ b;
      OpOr:    raw = a | b;
      OpAnd:   raw = a & b;
      default: raw = b;
    endcase
    result = word ? {{32{raw[31]}}, raw[31:0]} : raw;
  end

endmodule
