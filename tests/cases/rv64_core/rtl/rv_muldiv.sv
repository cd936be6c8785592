// Iterative RV64M unit, which also shifts one bit a cycle when the ALU has no
// shifter. Multiplies run a radix-2 signed shift-add over 65-bit operands, so
// MULHSU needs no special case. Divides run a restoring loop on the dividend's
// magnitude, add a negative divisor instead of subtracting it, and negate the
// result in one more step. All of it shares one adder on a gated clock.
module rv_muldiv (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        abort,
  input  logic        accept,
  input  logic [1:0]  kind,
  input  logic [2:0]  funct3,
  input  logic        arithmetic,
  input  logic        word,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic        busy,
  output logic        done,
  output logic [63:0] result
);

  localparam logic [1:0] KindMultiply = 2'd0, KindDivide = 2'd1;
  localparam logic [2:0] StateIdle = 3'd0, StateAbsolute = 3'd1, StateRun = 3'd2,
                         StateNegate = 3'd3, StateDone = 3'd4;

  logic [2:0]  state;
  logic [6:0]  count;
  logic [1:0]  op_kind;
  logic        op_high;
  logic        op_remainder;
  logic        op_word;
  logic        op_arithmetic;
  logic        op_right;
  logic        divisor_negative;
  logic        negate_result;
  logic [65:0] high;
  logic [64:0] low;
  logic [65:0] operand;

  // Operand shaping
  logic [63:0] a_word, b_word;
  logic        a_signed, b_signed;
  logic        zero_extend;

  assign zero_extend = kind == KindDivide ? funct3[0] : !arithmetic;
  assign a_word = word ? (zero_extend ? {32'b0, a[31:0]} : {{32{a[31]}}, a[31:0]}) : a;
  assign b_word = word ? (zero_extend ? {32'b0, b[31:0]} : {{32{b[31]}}, b[31:0]}) : b;

  // Signedness: MULHSU signs a only, MULHU, DIVU and REMU sign neither
  assign a_signed = !(funct3[1:0] == 2'b11 || (funct3[2] && funct3[0]));
  assign b_signed = !funct3[1] ? !(funct3[2] && funct3[0]) : (funct3 == 3'b110);

  // Shared adder
  logic [65:0] adder_a, adder_b, adder_sum;
  logic        adder_carry;
  logic [65:0] remainder_shifted;
  logic        last_step;

  assign remainder_shifted = {high[64:0], low[63]};
  assign last_step         = count == '0;

  always_comb begin
    adder_a     = '0;
    adder_b     = ~{1'b0, low};
    adder_carry = 1'b1;
    case (state)
      StateRun: begin
        if (op_kind == KindDivide) begin
          adder_a     = remainder_shifted;
          adder_b     = divisor_negative ? operand : ~operand;
          adder_carry = !divisor_negative;
        end else begin
          adder_a     = high;
          adder_b     = low[0] ? (last_step ? ~operand : operand) : '0;
          adder_carry = low[0] && last_step;
        end
      end
      StateNegate: if (op_remainder) adder_b = ~high;
      default: ;
    endcase
  end

  assign adder_sum = adder_a + adder_b + {65'b0, adder_carry};

  // Gated state
  logic clk_gated;

  tc_clock_gate u_gate (
    .clk      (clk),
    .enable   (start || state != StateIdle || rst),
    .scan_en  (scan_en),
    .clk_gated(clk_gated)
  );

  always_ff @(posedge clk_gated) begin
    if (rst || abort) begin
      state <= StateIdle;
    end else begin
      case (state)
        StateIdle: if (start) begin
          op_kind          <= kind;
          op_high          <= funct3[1:0] != 2'b00;
          op_remainder     <= funct3[1];
          op_word          <= word;
          op_arithmetic    <= arithmetic;
          op_right         <= funct3[2];
          divisor_negative <= b_signed && b_word[63];
          high             <= '0;
          case (kind)
            KindMultiply: begin
              count         <= 7'd64;
              low           <= {b_signed && b_word[63], b_word};
              operand       <= {{2{a_signed && a_word[63]}}, a_word};
              state         <= StateRun;
              negate_result <= 1'b0;
            end
            KindDivide: begin
              count         <= 7'd63;
              low           <= {1'b0, a_word};
              operand       <= {{2{b_signed && b_word[63]}}, b_word};
              state         <= a_signed && a_word[63] ? StateAbsolute : StateRun;
              negate_result <= b_word == '0 ? (funct3[1] && a_signed && a_word[63])
                                            : (funct3[1] ? a_signed && a_word[63]
                                                         : (a_signed && a_word[63]) != (b_signed && b_word[63]));
            end
            default: begin
              count         <= {1'b0, word ? 1'b0 : b[5], b[4:0]};
              low           <= {1'b0, a_word};
              state         <= StateRun;
              negate_result <= 1'b0;
            end
          endcase
        end
        StateAbsolute: begin
          low   <= adder_sum[64:0];
          state <= StateRun;
        end
        StateRun: begin
          case (op_kind)
            KindDivide: begin
              high <= adder_sum[65] ? remainder_shifted : adder_sum;
              low  <= {low[63:0], ~adder_sum[65]};
            end
            KindMultiply: {high, low} <= {adder_sum[65], adder_sum, low[64:1]};
            default: begin
              if (!last_step) begin
                if (op_right) low[63:0] <= {op_arithmetic && low[63], low[63:1]};
                else low[63:0] <= {low[62:0], 1'b0};
              end
            end
          endcase
          count <= count - 7'd1;
          if (last_step) state <= negate_result ? StateNegate : StateDone;
        end
        StateNegate: begin
          if (op_remainder) high <= adder_sum;
          else low <= adder_sum[64:0];
          state <= StateDone;
        end
        StateDone: if (accept) state <= StateIdle;
        default: state <= StateIdle;
      endcase
    end
  end

  // Result selection
  logic [63:0] raw;

  always_comb begin
    if (op_kind == KindMultiply && op_high) raw = {high[62:0], low[64]};
    else if (op_kind == KindDivide && op_remainder) raw = high[63:0];
    else raw = low[63:0];
    result = op_word ? {{32{raw[31]}}, raw[31:0]} : raw;
  end

  assign busy = state != StateIdle;
  assign done = state == StateDone;

endmodule
