// INT32 and FP32 fused multiply-add datapath with a fixed six-cycle latency.
module tiu_fma #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [5:0]       in_op,
  input  logic [31:0]      in_a,
  input  logic [31:0]      in_b,
  input  logic [31:0]      in_c,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [31:0]      out_data,
  output logic             out_flag,
  output logic [TAG_W-1:0] out_tag
);

  import tiu_pkg::*;

  // The sum is formed in one fixed-point frame. Bit 0 is a sticky position,
  // the product's least significant bit is bit 1, the addend starts with its
  // least significant bit at bit 51 and is shifted right by the alignment
  // amount, and bit 76 is the sign of the two's-complement sum.
  localparam int FRAME_W = 77;
  localparam int MAG_W = 76;
  localparam int ADDEND_POS = 51;
  localparam int EXP_W = 11;

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_ZERO = 2'd1;
  localparam logic [1:0] SPECIAL_INF = 2'd2;
  localparam logic [1:0] SPECIAL_NAN = 2'd3;

  // VALID AND TAG
  logic [FMA_LATENCY-1:0]            valid_q;
  logic [FMA_LATENCY-1:0][TAG_W-1:0] tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      tag_q <= '0;
    end else begin
      valid_q <= {valid_q[FMA_LATENCY-2:0], in_valid};
      tag_q <= {tag_q[FMA_LATENCY-2:0], in_tag};
    end
  end

  assign out_valid = valid_q[FMA_LATENCY-1];
  assign out_tag = tag_q[FMA_LATENCY-1];

  // STAGE 0: DECODE, UNPACK AND ALIGNMENT AMOUNT
  logic op_fadd;
  logic op_fmul;
  logic op_ffma;
  logic op_fma;
  logic op_i2f;
  logic op_f2i;
  logic op_imad;
  logic op_int_frame;
  logic op_fp_order;

  assign op_fadd = in_op == OP_FADD;
  assign op_fmul = in_op == OP_FMUL;
  assign op_ffma = in_op == OP_FFMA;
  assign op_fma = op_fadd | op_fmul | op_ffma;
  assign op_i2f = in_op == OP_I2F;
  assign op_f2i = in_op == OP_F2I;
  assign op_imad = in_op == OP_IMAD;
  assign op_int_frame = (in_op == OP_IMUL) | op_imad | op_f2i;
  assign op_fp_order = (in_op == OP_FMIN) | (in_op == OP_FMAX) | (in_op == OP_FSETLT)
                       | (in_op == OP_FSETEQ) | (in_op == OP_FSETLE);

  // FADD runs as a * 1.0 + b and FMUL as a * b + (-0).
  logic [31:0] fp_a;
  logic [31:0] fp_b;
  logic [31:0] fp_c;

  assign fp_a = in_a;
  assign fp_b = op_fadd ? 32'h3F80_0000 : in_b;
  assign fp_c = op_fadd ? in_b : (op_fmul ? 32'h8000_0000 : in_c);

  // UNPACK
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        inf_a;
  logic        inf_b;
  logic        inf_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic [23:0] mant_c;

  assign exp_a = fp_a[30:23];
  assign exp_b = fp_b[30:23];
  assign exp_c = fp_c[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign zero_c = exp_c == 8'd0;
  assign inf_a = (exp_a == 8'hFF) & (fp_a[22:0] == 23'd0);
  assign inf_b = (exp_b == 8'hFF) & (fp_b[22:0] == 23'd0);
  assign inf_c = (exp_c == 8'hFF) & (fp_c[22:0] == 23'd0);
  assign nan_a = (exp_a == 8'hFF) & (fp_a[22:0] != 23'd0);
  assign nan_b = (exp_b == 8'hFF) & (fp_b[22:0] != 23'd0);
  assign nan_c = (exp_c == 8'hFF) & (fp_c[22:0] != 23'd0);
  assign mant_a = zero_a ? 24'd0 : {1'b1, fp_a[22:0]};
  assign mant_b = zero_b ? 24'd0 : {1'b1, fp_b[22:0]};
  assign mant_c = zero_c ? 24'd0 : {1'b1, fp_c[22:0]};

  // SPECIAL RESULTS
  logic       sign_p;
  logic       sign_c;
  logic       product_zero;
  logic       product_inf;
  logic [1:0] fma_special;
  logic       fma_special_sign;

  assign sign_p = fp_a[31] ^ fp_b[31];
  assign sign_c = fp_c[31];
  assign product_zero = zero_a | zero_b;
  assign product_inf = inf_a | inf_b;

  always_comb begin
    fma_special = SPECIAL_NONE;
    fma_special_sign = 1'b0;
    if (nan_a | nan_b | nan_c | (product_inf & product_zero)
        | (product_inf & inf_c & (sign_p ^ sign_c))) begin
      fma_special = SPECIAL_NAN;
    end else if (product_inf) begin
      fma_special = SPECIAL_INF;
      fma_special_sign = sign_p;
    end else if (inf_c) begin
      fma_special = SPECIAL_INF;
      fma_special_sign = sign_c;
    end else if (product_zero & zero_c) begin
      fma_special = SPECIAL_ZERO;
      fma_special_sign = sign_p & sign_c;
    end
  end

  // ALIGNMENT
  // The a * b + c and a * 1.0 + b mappings are worked out side by side from
  // the raw inputs, so that the operation decode only selects at the end. A
  // zero product takes the addend's exponent, so that the addend passes
  // unshifted, and a zero addend never sets the frame's exponent.
  function automatic logic [6:0] clamp_shift(input logic signed [EXP_W-1:0] align,
                                             input logic addend_zero, input logic addend_leads);
    if (addend_zero) begin
      return 7'd127;
    end else if (addend_leads) begin
      return 7'd0;
    end else if (align > 127) begin
      return 7'd127;
    end
    return align[6:0];
  endfunction

  logic [7:0]              raw_exp_a;
  logic [7:0]              raw_exp_b;
  logic [7:0]              raw_exp_c;
  logic                    raw_zero_a;
  logic                    raw_zero_b;
  logic                    raw_zero_c;
  logic signed [EXP_W-1:0] ffma_align;
  logic                    ffma_addend_leads;
  logic signed [EXP_W-1:0] fadd_align;
  logic                    fadd_addend_leads;
  logic [6:0]              fma_shift;
  logic                    fma_addend_leads;
  logic [7:0]              fma_exp_b;
  logic [7:0]              fma_exp_c;

  assign raw_exp_a = in_a[30:23];
  assign raw_exp_b = in_b[30:23];
  assign raw_exp_c = in_c[30:23];
  assign raw_zero_a = raw_exp_a == 8'd0;
  assign raw_zero_b = raw_exp_b == 8'd0;
  assign raw_zero_c = raw_exp_c == 8'd0;

  assign ffma_align = EXP_W'(raw_exp_a) + EXP_W'(raw_exp_b) - EXP_W'(raw_exp_c) - EXP_W'(100);
  assign ffma_addend_leads = ~raw_zero_c & (raw_zero_a | raw_zero_b | (ffma_align < 0));
  assign fadd_align = EXP_W'(raw_exp_a) - EXP_W'(raw_exp_b) + EXP_W'(27);
  assign fadd_addend_leads = ~raw_zero_b & (raw_zero_a | (fadd_align < 0));

  // The frame's exponent is only needed three stages on, so the exponent
  // fields are registered and summed in stage 1.
  always_comb begin
    if (op_fadd) begin
      fma_shift = clamp_shift(fadd_align, raw_zero_b, fadd_addend_leads);
      fma_addend_leads = fadd_addend_leads;
      fma_exp_b = 8'd127;
      fma_exp_c = raw_exp_b;
    end else if (op_fmul) begin
      fma_shift = 7'd127;
      fma_addend_leads = 1'b0;
      fma_exp_b = raw_exp_b;
      fma_exp_c = raw_exp_c;
    end else begin
      fma_shift = clamp_shift(ffma_align, raw_zero_c, ffma_addend_leads);
      fma_addend_leads = ffma_addend_leads;
      fma_exp_b = raw_exp_b;
      fma_exp_c = raw_exp_c;
    end
  end

  // F2I
  // The integer part lands at frame bit 1 for a shift of 200 - exponent.
  logic [6:0] f2i_shift;
  logic       f2i_saturate;

  assign f2i_shift = (exp_a < 8'd73) ? 7'd127 : 7'(8'd200 - exp_a);
  assign f2i_saturate = ~nan_a & (exp_a >= 8'd158);

  // OPERAND SELECT
  logic [31:0] flush_a;
  logic [31:0] flush_b;
  logic [31:0] s0_x;
  logic [31:0] s0_y;
  logic [31:0] s0_z;
  logic [23:0] s0_mant_c;
  logic [6:0]  s0_shift;
  logic        s0_subtract;

  assign flush_a = zero_a ? {in_a[31], 31'd0} : in_a;
  assign flush_b = zero_b ? {in_b[31], 31'd0} : in_b;

  always_comb begin
    s0_x = in_a;
    s0_y = in_b;
    s0_z = 32'd0;
    s0_mant_c = 24'd0;
    s0_shift = 7'd127;
    s0_subtract = 1'b0;
    if (op_fma) begin
      s0_x = {8'd0, mant_a};
      s0_y = {8'd0, mant_b};
      s0_mant_c = mant_c;
      s0_shift = fma_shift;
      s0_subtract = ~zero_c & (sign_p ^ sign_c);
    end else if (op_i2f) begin
      // A negative integer is its unsigned pattern minus 2^32, so the addend
      // is 2^32 (hidden bit shifted to frame bit 33) and is subtracted.
      s0_y = 32'd1;
      s0_mant_c = {in_a[31], 23'd0};
      s0_shift = 7'd41;
      s0_subtract = in_a[31];
    end else if (op_f2i) begin
      s0_x = 32'd0;
      s0_y = 32'd0;
      s0_mant_c = nan_a ? 24'd0 : mant_a;
      s0_shift = f2i_shift;
      s0_subtract = in_a[31];
    end else if (op_fp_order) begin
      s0_x = flush_a;
      s0_y = flush_b;
    end else if (op_imad) begin
      s0_z = in_c;
    end
  end

  // STAGE 1 REGISTERS
  logic [5:0]              s1_op;
  logic [31:0]             s1_x;
  logic [31:0]             s1_y;
  logic [31:0]             s1_z;
  logic [23:0]             s1_mant_c;
  logic [6:0]              s1_shift;
  logic                    s1_subtract;
  logic                    s1_sign;
  logic [7:0]              s1_exp_a;
  logic [7:0]              s1_exp_b;
  logic [7:0]              s1_exp_c;
  logic                    s1_addend_leads;
  logic [1:0]              s1_special;
  logic                    s1_special_sign;
  logic                    s1_nan_a;
  logic                    s1_nan_b;
  logic                    s1_fp_result;
  logic                    s1_int_frame;
  logic                    s1_truncate;
  logic                    s1_saturate;
  logic                    s1_sign_a;

  always_ff @(posedge clk) begin
    s1_op <= in_op;
    s1_x <= s0_x;
    s1_y <= s0_y;
    s1_z <= s0_z;
    s1_mant_c <= s0_mant_c;
    s1_shift <= s0_shift;
    s1_subtract <= s0_subtract;
    s1_sign <= op_fma & sign_p;
    // I2F takes 126 as the frame's exponent, given as 200 - 74.
    s1_exp_a <= raw_exp_a;
    s1_exp_b <= fma_exp_b;
    s1_exp_c <= op_fma ? fma_exp_c : 8'd200;
    s1_addend_leads <= ~op_fma | fma_addend_leads;
    s1_special <= op_fma ? fma_special : SPECIAL_NONE;
    s1_special_sign <= fma_special_sign;
    s1_nan_a <= nan_a;
    s1_nan_b <= nan_b;
    s1_fp_result <= op_fma | op_i2f;
    s1_int_frame <= op_int_frame;
    s1_truncate <= op_f2i;
    s1_saturate <= op_f2i & f2i_saturate;
    s1_sign_a <= in_a[31];
  end

  // STAGE 1: MULTIPLIER ARRAY, ADDEND ALIGNMENT AND ALU
  // ALIGNMENT SHIFT
  logic [FRAME_W-1:0] addend_aligned;
  logic [4:0]         addend_tz;
  logic               addend_any;
  logic               addend_sticky;
  logic [FRAME_W-1:0] addend_frame;

  assign addend_aligned = {2'b00, s1_mant_c, {ADDEND_POS{1'b0}}} >> s1_shift;

  always_comb begin
    addend_tz = 5'd24;
    for (int i = 23; i >= 0; i--) begin
      if (s1_mant_c[i]) begin
        addend_tz = 5'(i);
      end
    end
  end

  assign addend_any = s1_mant_c != 24'd0;
  assign addend_sticky = addend_any & ((8'(addend_tz) + 8'(ADDEND_POS)) < 8'(s1_shift));

  // Bits shifted below the frame only count as sticky in bit 0. F2I
  // truncates, so it drops them.
  always_comb begin
    addend_frame = addend_aligned;
    addend_frame[0] = ~s1_truncate & (addend_aligned[0] | addend_sticky);
    addend_frame = addend_frame ^ {FRAME_W{s1_subtract}};
  end

  // MULTIPLIER ARRAY
  logic [47:0] tree_addend;
  logic [48:0] tree_sum;
  logic [48:0] tree_carry;

  assign tree_addend = addend_frame[48:1] | {16'd0, s1_z};

  tiu_fma_tree u_tree (
    .multiplicand(s1_x),
    .multiplier  (s1_y),
    .addend      (tree_addend),
    .sum         (tree_sum),
    .carry       (tree_carry)
  );

  // ALU
  logic [31:0] alu_result;
  logic        alu_flag;

  tiu_fma_alu u_alu (
    .op    (s1_op),
    .a     (s1_x),
    .b     (s1_y),
    .a_nan (s1_nan_a),
    .b_nan (s1_nan_b),
    .result(alu_result),
    .flag  (alu_flag)
  );

  // STAGE 2 REGISTERS
  // Frame bit 49 takes the OR of the array's top bits: the array's exact FP32
  // total is below 2^49, so the two are never both set.
  logic [47:0]             s2_sum;
  logic [47:0]             s2_carry;
  logic                    s2_top;
  logic [FRAME_W-1:49]     s2_addend_high;
  logic                    s2_addend_bit0;
  logic                    s2_subtract;
  logic                    s2_sign;
  logic signed [EXP_W-1:0] s2_exp;
  logic [1:0]              s2_special;
  logic                    s2_special_sign;
  logic                    s2_fp_result;
  logic                    s2_int_frame;
  logic                    s2_saturate;
  logic                    s2_sign_a;
  logic [31:0]             s2_alu_result;
  logic                    s2_flag;

  always_ff @(posedge clk) begin
    s2_sum <= tree_sum[47:0];
    s2_carry <= tree_carry[47:0];
    s2_top <= tree_sum[48] | tree_carry[48];
    s2_addend_high <= addend_frame[FRAME_W-1:49];
    s2_addend_bit0 <= addend_frame[0];
    s2_subtract <= s1_subtract;
    s2_sign <= s1_sign;
    s2_exp <= s1_addend_leads ? EXP_W'(s1_exp_c) - EXP_W'(74)
                              : EXP_W'(s1_exp_a) + EXP_W'(s1_exp_b) - EXP_W'(174);
    s2_special <= s1_special;
    s2_special_sign <= s1_special_sign;
    s2_fp_result <= s1_fp_result;
    s2_int_frame <= s1_int_frame;
    s2_saturate <= s1_saturate;
    s2_sign_a <= s1_sign_a;
    s2_alu_result <= alu_result;
    s2_flag <= alu_flag;
  end

  // STAGE 2: FRAME ADDER AND MAGNITUDE
  logic [FRAME_W-1:0] add_u;
  logic [FRAME_W-1:0] add_v;
  logic [MAG_W-1:0]   sum_plain;
  logic [FRAME_W-1:0] sum_plus_one;
  logic [MAG_W-1:0]   frame_sum;
  logic               frame_negative;
  logic [MAG_W-1:0]   magnitude;
  logic [31:0]        int_result;

  assign add_u = {s2_addend_high[FRAME_W-1:50], s2_top, s2_sum, s2_addend_bit0};
  assign add_v = {{(FRAME_W-50){1'b0}}, s2_addend_high[49], s2_carry, 1'b0};
  assign sum_plain = MAG_W'(add_u + add_v);
  assign sum_plus_one = add_u + add_v + FRAME_W'(1);

  // A subtraction adds the inverted addend plus one. When the sum is negative
  // its magnitude is the complement of the sum without that one.
  assign frame_sum = s2_subtract ? sum_plus_one[MAG_W-1:0] : sum_plain;
  assign frame_negative = s2_subtract & sum_plus_one[FRAME_W-1];
  assign magnitude = frame_negative ? ~sum_plain : frame_sum;

  always_comb begin
    if (s2_saturate) begin
      int_result = s2_sign_a ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else if (s2_int_frame) begin
      int_result = frame_sum[32:1];
    end else begin
      int_result = s2_alu_result;
    end
  end

  // STAGE 3 REGISTERS
  logic [MAG_W-1:0]        s3_magnitude;
  logic                    s3_sign;
  logic signed [EXP_W-1:0] s3_exp;
  logic [1:0]              s3_special;
  logic                    s3_special_sign;
  logic                    s3_fp_result;
  logic [31:0]             s3_int_result;
  logic                    s3_flag;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_sign <= s2_sign ^ frame_negative;
    s3_exp <= s2_exp;
    s3_special <= s2_special;
    s3_special_sign <= s2_special_sign;
    s3_fp_result <= s2_fp_result;
    s3_int_result <= int_result;
    s3_flag <= s2_flag;
  end

  // STAGE 3: LEADING AND TRAILING ZERO COUNTS
  logic [6:0]       leading_zeros;
  logic [6:0]       trailing_zeros;
  logic             magnitude_zero;

  tiu_fma_lzc #(.WIDTH(MAG_W)) u_leading (
    .value(s3_magnitude),
    .count(leading_zeros)
  );

  tiu_fma_lzc #(.WIDTH(MAG_W), .FROM_LSB(1'b1)) u_trailing (
    .value(s3_magnitude),
    .count(trailing_zeros)
  );

  assign magnitude_zero = s3_magnitude == '0;

  // STAGE 4 REGISTERS
  logic [MAG_W-1:0]        s4_magnitude;
  logic [6:0]              s4_leading_zeros;
  logic [6:0]              s4_trailing_zeros;
  logic                    s4_sign;
  logic signed [EXP_W-1:0] s4_exp;              // of the normalized value
  logic [1:0]              s4_special;
  logic                    s4_special_sign;
  logic                    s4_fp_result;
  logic [31:0]             s4_int_result;
  logic                    s4_flag;

  always_ff @(posedge clk) begin
    s4_magnitude <= s3_magnitude;
    s4_leading_zeros <= leading_zeros;
    s4_trailing_zeros <= trailing_zeros;
    s4_sign <= s3_sign;
    s4_exp <= s3_exp + EXP_W'(MAG_W - 1) - EXP_W'(leading_zeros);
    s4_fp_result <= s3_fp_result;
    s4_int_result <= s3_int_result;
    s4_flag <= s3_flag;
    // An exact zero sum gives +0.
    if (s3_special == SPECIAL_NONE && magnitude_zero) begin
      s4_special <= SPECIAL_ZERO;
      s4_special_sign <= 1'b0;
    end else begin
      s4_special <= s3_special;
      s4_special_sign <= s3_special_sign;
    end
  end

  // STAGE 4: NORMALIZE
  logic [MAG_W-1:0] normalized;
  logic             sticky;

  // Bits at or below position 50 after the shift are sticky, which holds when
  // the lowest set bit lies at or below 50 - leading_zeros.
  assign normalized = s4_magnitude << s4_leading_zeros;
  assign sticky = (8'(s4_trailing_zeros) + 8'(s4_leading_zeros)) <= 8'd50;

  // STAGE 5 REGISTERS
  logic [22:0]  s5_mantissa;          // hidden bit dropped
  logic         s5_round;
  logic         s5_sticky;
  logic [7:0]   s5_exp;
  logic         s5_overflow;
  logic         s5_overflow_carry;
  logic         s5_underflow;
  logic         s5_underflow_carry;
  logic         s5_sign;
  logic [1:0]   s5_special;
  logic         s5_special_sign;
  logic         s5_fp_result;
  logic [31:0]  s5_int_result;
  logic         s5_flag;

  always_ff @(posedge clk) begin
    s5_mantissa <= normalized[MAG_W-2 -: 23];
    s5_round <= normalized[MAG_W-25];
    s5_sticky <= sticky;
    s5_exp <= s4_exp[7:0];
    s5_overflow <= s4_exp >= EXP_W'(255);
    s5_overflow_carry <= s4_exp >= EXP_W'(254);
    s5_underflow <= s4_exp <= EXP_W'(0);
    s5_underflow_carry <= s4_exp <= EXP_W'(-1);
    s5_sign <= s4_sign;
    s5_special <= s4_special;
    s5_special_sign <= s4_special_sign;
    s5_fp_result <= s4_fp_result;
    s5_int_result <= s4_int_result;
    s5_flag <= s4_flag;
  end

  // STAGE 5: ROUND AND PACK
  logic        round_up;
  logic [22:0] fraction;
  logic        round_carry;
  logic [7:0]  exp_final;
  logic        overflow;
  logic        underflow;
  logic [31:0] fp_result;

  // Nearest even. A carry out of the fraction leaves it zero and raises the
  // exponent.
  assign round_up = s5_round & (s5_sticky | s5_mantissa[0]);
  assign {round_carry, fraction} = {1'b0, s5_mantissa} + 24'(round_up);
  assign exp_final = s5_exp + 8'(round_carry);
  assign overflow = round_carry ? s5_overflow_carry : s5_overflow;
  assign underflow = round_carry ? s5_underflow_carry : s5_underflow;

  always_comb begin
    case (s5_special)
      SPECIAL_NAN:  fp_result = 32'h7FC0_0000;
      SPECIAL_INF:  fp_result = {s5_special_sign, 8'hFF, 23'd0};
      SPECIAL_ZERO: fp_result = {s5_special_sign, 31'd0};
      default: begin
        if (overflow) begin
          fp_result = {s5_sign, 8'hFF, 23'd0};
        end else if (underflow) begin
          fp_result = {s5_sign, 31'd0};
        end else begin
          fp_result = {s5_sign, exp_final, fraction};
        end
      end
    endcase
  end

  // OUTPUT REGISTERS
  logic [31:0] s6_data;
  logic        s6_flag;

  always_ff @(posedge clk) begin
    s6_data <= s5_fp_result ? fp_result : s5_int_result;
    s6_flag <= s5_flag;
  end

  assign out_data = s6_data;
  assign out_flag = s6_flag;

endmodule
