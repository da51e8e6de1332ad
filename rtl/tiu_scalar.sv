// Scalar path: uniform register file, scoreboard, multiply-add unit and the uniform result bus.
module tiu_scalar (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        u_valid,
  input  logic        u_go,
  input  logic        u_group,
  input  logic [5:0]  u_op,
  input  logic [4:0]  u_rd,
  input  logic [4:0]  u_ra,
  input  logic [4:0]  u_rb,
  input  logic [4:0]  u_rc,
  input  logic        u_read_a,
  input  logic        u_read_b,
  input  logic        u_three,
  input  logic        u_bi,
  input  logic [15:0] u_imm,
  output logic        u_issue,

  input  logic        q_group,
  input  logic [3:0]  q_enable,
  input  logic [4:0]  q_reg [4],
  output logic        q_busy,

  output logic        done_valid,
  output logic        done_group,

  output logic        ur_valid,
  output logic        ur_group,
  output logic [4:0]  ur_reg,
  output logic [31:0] ur_data
);

  import tiu_pkg::*;

  localparam int STAGES = FMA_LATENCY + 1;   // operand register and the unit

  // SCOREBOARD
  // One entry for every cycle between the operand register and the result
  // register, so a write in flight is found whatever the unit's latency.
  logic             pend_valid_q [STAGES];
  logic [STAGES-1:0][5:0] pend_reg_q;       // {group, register}

  function automatic logic busy(input logic valid [STAGES], input logic [STAGES-1:0][5:0] dest,
                                input logic group, input logic [4:0] x);
    logic hit;
    hit = 1'b0;
    for (int s = 0; s < STAGES; s++) begin
      hit = hit | (valid[s] & (dest[s] == {group, x}));
    end
    return hit;
  endfunction

  always_comb begin
    q_busy = 1'b0;
    for (int k = 0; k < 4; k++) begin
      q_busy = q_busy | (q_enable[k] & busy(pend_valid_q, pend_reg_q, q_group, q_reg[k]));
    end
  end

  // ISSUE
  // A three-source instruction reads a and b in its first cycle and c in its second.
  logic phase_q;
  logic ready_ab;
  logic ready_c;
  logic take_first;

  always_comb begin
    ready_ab = !(u_read_a & busy(pend_valid_q, pend_reg_q, u_group, u_ra)) &
               !(u_read_b & busy(pend_valid_q, pend_reg_q, u_group, u_rb));
    ready_c = !busy(pend_valid_q, pend_reg_q, u_group, u_rc);
  end

  assign take_first = u_valid & u_go & !phase_q & ready_ab;
  assign u_issue = phase_q ? (u_valid & ready_c) : (take_first & !u_three);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
    end else if (take_first && u_three) begin
      phase_q <= 1'b1;
    end else if (u_issue) begin
      phase_q <= 1'b0;
    end
  end

  // UNIFORM REGISTER FILE
  logic        result_valid_q;
  logic        result_group_q;
  logic [4:0]  result_reg_q;
  logic [31:0] result_q;
  logic [31:0] urf_word [64];
  logic [5:0]  read_a_addr;
  logic [5:0]  read_b_addr;
  logic [31:0] read_a_data;
  logic [31:0] read_b_data;

  for (genvar r = 0; r < 64; r++) begin : g_urf
    logic        reg_clk_gated;
    logic [31:0] value_q;

    tiu_clock_gate u_cg (
      .clk      (clk),
      .enable   ((result_valid_q & ({result_group_q, result_reg_q} == 6'(r))) | rst),
      .scan_en  (scan_en),
      .gated_clk(reg_clk_gated)
    );

    always_ff @(posedge reg_clk_gated) begin
      value_q <= result_q;
    end

    assign urf_word[r] = value_q;
  end

  assign read_a_addr = {u_group, phase_q ? u_rc : u_ra};
  assign read_b_addr = {u_group, u_rb};

  // Bypass from the result register, whose value reaches the file one cycle later
  always_comb begin
    if (result_valid_q && ({result_group_q, result_reg_q} == read_a_addr)) begin
      read_a_data = result_q;
    end else begin
      read_a_data = urf_word[read_a_addr];
    end
    if (result_valid_q && ({result_group_q, result_reg_q} == read_b_addr)) begin
      read_b_data = result_q;
    end else begin
      read_b_data = urf_word[read_b_addr];
    end
  end

  // IMMEDIATE
  logic [31:0] immediate;

  always_comb begin
    case (u_op)
      OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SHR, OP_SRA, OP_LUI: immediate = {16'd0, u_imm};
      default: immediate = {{16{u_imm[15]}}, u_imm};
    endcase
  end

  // OPERAND REGISTER
  logic        operand_valid_q;
  logic [5:0]  operand_op_q;
  logic [5:0]  operand_dest_q;
  logic [31:0] operand_a_q;
  logic [31:0] operand_b_q;
  logic [31:0] operand_c_q;
  logic        first_clk;
  logic        third_clk;

  tiu_clock_gate u_first_cg (
    .clk      (clk),
    .enable   (take_first | rst),
    .scan_en  (scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    operand_op_q <= u_op;
    operand_dest_q <= {u_group, u_rd};
    operand_a_q <= read_a_data;
    operand_b_q <= (u_bi || (u_op == OP_LUI)) ? immediate : read_b_data;
  end

  tiu_clock_gate u_third_cg (
    .clk      (clk),
    .enable   (take_first | u_issue | rst),
    .scan_en  (scan_en),
    .gated_clk(third_clk)
  );

  always_ff @(posedge third_clk) begin
    operand_c_q <= phase_q ? read_a_data : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= u_issue;
    end
  end

  // IN-FLIGHT DESTINATIONS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        pend_valid_q[s] <= 1'b0;
      end
    end else begin
      pend_valid_q[0] <= u_issue;
      for (int s = 1; s < STAGES; s++) begin
        pend_valid_q[s] <= pend_valid_q[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (u_issue) begin
      pend_reg_q[0] <= {u_group, u_rd};
    end
    for (int s = 1; s < STAGES; s++) begin
      pend_reg_q[s] <= pend_reg_q[s-1];
    end
  end

  // MULTIPLY-ADD UNIT
  logic        fma_valid;
  logic [31:0] fma_data;
  logic        fma_flag;
  logic [5:0]  fma_tag;

  tiu_fma #(
    .TAG_W(6)
  ) u_fma (
    .clk      (clk),
    .rst      (rst),
    .in_valid (operand_valid_q),
    .in_op    (operand_op_q),
    .in_a     (operand_a_q),
    .in_b     (operand_b_q),
    .in_c     (operand_c_q),
    .in_tag   (operand_dest_q),
    .out_valid(fma_valid),
    .out_data (fma_data),
    .out_flag (fma_flag),
    .out_tag  (fma_tag)
  );

  // SCALAR RESULT REGISTER
  logic result_clk;

  tiu_clock_gate u_result_cg (
    .clk      (clk),
    .enable   (fma_valid | rst),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= fma_valid;
    end
  end

  always_ff @(posedge result_clk) begin
    {result_group_q, result_reg_q} <= fma_tag;
    result_q <= fma_data;
  end

  assign done_valid = result_valid_q;
  assign done_group = result_group_q;

  // UNIFORM RESULT SPINE REGISTER
  logic        ur_valid_q;
  logic        ur_group_q;
  logic [4:0]  ur_reg_q;
  logic [31:0] ur_data_q;
  logic        ur_clk;

  tiu_clock_gate u_ur_cg (
    .clk      (clk),
    .enable   (result_valid_q | rst),
    .scan_en  (scan_en),
    .gated_clk(ur_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ur_valid_q <= 1'b0;
    end else begin
      ur_valid_q <= result_valid_q;
    end
  end

  always_ff @(posedge ur_clk) begin
    ur_group_q <= result_group_q;
    ur_reg_q <= result_reg_q;
    ur_data_q <= result_q;
  end

  assign ur_valid = ur_valid_q;
  assign ur_group = ur_group_q;
  assign ur_reg = ur_reg_q;
  assign ur_data = ur_data_q;

endmodule
