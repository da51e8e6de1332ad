// Single-cycle integer, logic, shift, compare and FP32 minimum and maximum unit.
module tiu_fma_alu (
  input  logic [5:0]  op,
  input  logic [31:0] a,           // FP32 operands arrive with subnormals flushed
  input  logic [31:0] b,
  input  logic        a_nan,
  input  logic        b_nan,
  output logic [31:0] result,
  output logic        flag
);

  import tiu_pkg::*;

  // ADD AND SUBTRACT
  // The low 31 bits are added apart so that their carry gives the
  // magnitude compare of FP32 operands from the same adder.
  logic        subtract;
  logic [31:0] b_operand;
  logic [30:0] low_sum;
  logic        low_carry;
  logic [31:0] sum;

  assign subtract = op != OP_IADD;
  assign b_operand = subtract ? ~b : b;
  assign {low_carry, low_sum} = {1'b0, a[30:0]} + {1'b0, b_operand[30:0]} + 32'(subtract);
  assign sum = {a[31] ^ b_operand[31] ^ low_carry, low_sum};

  // COMPARES
  logic magnitude_lt;
  logic magnitude_eq;
  logic int_lt;
  logic equal;
  logic both_zero;
  logic any_nan;
  logic order_lt;
  logic fp_lt;
  logic fp_eq;

  assign magnitude_lt = ~low_carry;
  assign magnitude_eq = a[30:0] == b[30:0];
  assign equal = magnitude_eq & (a[31] == b[31]);
  assign int_lt = (a[31] & ~b[31]) | (~(a[31] ^ b[31]) & magnitude_lt);
  assign both_zero = (a[30:0] == 31'd0) & (b[30:0] == 31'd0);
  assign any_nan = a_nan | b_nan;

  // Total order of non-NaN values with -0 below +0, for FMIN and FMAX.
  always_comb begin
    case ({a[31], b[31]})
      2'b10:   order_lt = 1'b1;
      2'b01:   order_lt = 1'b0;
      2'b00:   order_lt = magnitude_lt;
      default: order_lt = ~magnitude_lt & ~magnitude_eq;
    endcase
  end

  assign fp_lt = ~any_nan & order_lt & ~both_zero;
  assign fp_eq = ~any_nan & (equal | both_zero);

  // SHIFTS
  // Left shifts run through the right shifter on the bit-reversed operand.
  logic        shift_left;
  logic        shift_fill;
  logic [31:0] a_reversed;
  logic [31:0] shift_in;
  logic [31:0] shifted;
  logic [31:0] shifted_reversed;
  logic [31:0] shift_out;

  assign shift_left = op == OP_SHL;
  assign shift_fill = (op == OP_SRA) & a[31];

  // Bit reversal as five swap steps of whole words, which are only wiring
  function automatic logic [31:0] reverse(input logic [31:0] word);
    logic [31:0] value;
    value = {word[15:0], word[31:16]};
    value = ((value & 32'h00FF_00FF) << 8) | ((value >> 8) & 32'h00FF_00FF);
    value = ((value & 32'h0F0F_0F0F) << 4) | ((value >> 4) & 32'h0F0F_0F0F);
    value = ((value & 32'h3333_3333) << 2) | ((value >> 2) & 32'h3333_3333);
    value = ((value & 32'h5555_5555) << 1) | ((value >> 1) & 32'h5555_5555);
    return value;
  endfunction

  assign a_reversed = reverse(a);
  assign shifted_reversed = reverse(shifted);

  assign shift_in = shift_left ? a_reversed : a;
  assign shifted = 32'({{32{shift_fill}}, shift_in} >> b[4:0]);
  assign shift_out = shift_left ? shifted_reversed : shifted;

  // MINIMUM AND MAXIMUM
  logic [31:0] fp_min;
  logic [31:0] fp_max;

  always_comb begin
    if (a_nan & b_nan) begin
      fp_min = 32'h7FC0_0000;
      fp_max = 32'h7FC0_0000;
    end else if (a_nan) begin
      fp_min = b;
      fp_max = b;
    end else if (b_nan) begin
      fp_min = a;
      fp_max = a;
    end else begin
      fp_min = order_lt ? a : b;
      fp_max = order_lt ? b : a;
    end
  end

  // RESULT
  always_comb begin
    flag = 1'b0;
    case (op)
      OP_ISETLT: flag = int_lt;
      OP_ISETEQ: flag = equal;
      OP_ISETLE: flag = int_lt | equal;
      OP_FSETLT: flag = fp_lt;
      OP_FSETEQ: flag = fp_eq;
      OP_FSETLE: flag = fp_lt | fp_eq;
      default:   flag = 1'b0;
    endcase
  end

  always_comb begin
    case (op)
      OP_IADD, OP_ISUB:     result = sum;
      OP_AND:               result = a & b;
      OP_OR:                result = a | b;
      OP_XOR:               result = a ^ b;
      OP_SHL, OP_SHR, OP_SRA: result = shift_out;
      OP_IMIN:              result = int_lt ? a : b;
      OP_IMAX:              result = int_lt ? b : a;
      OP_LUI:               result = {b[15:0], 16'd0};
      OP_FMIN:              result = fp_min;
      OP_FMAX:              result = fp_max;
      OP_ISETLT, OP_ISETEQ, OP_ISETLE, OP_FSETLT, OP_FSETEQ, OP_FSETLE: result = {31'd0, flag};
      default:              result = b;
    endcase
  end

endmodule
