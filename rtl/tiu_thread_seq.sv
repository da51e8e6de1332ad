// Thread sequencer: instruction start, predicate registers and thread-pair stepping.
module tiu_thread_seq #(
  parameter int TRK_W = 2
) (
  input  logic              clk,
  input  logic              rst,

  // instruction at the head of the buffer
  input  logic              head_valid,
  input  logic [63:0]       head_instr,

  // start conditions
  input  logic              hold,
  input  logic [31:0]       pending,
  input  logic              trk_free,
  input  logic [TRK_W-1:0]  trk_free_index,
  input  logic              slot_free,
  input  logic              uniform_ready,
  output logic              head_uniform,

  // start
  output logic              start,
  output logic              start_set,
  output logic [5:0]        start_op,
  output logic [4:0]        start_ra,
  output logic [4:0]        start_rb,
  output logic [4:0]        start_rc,
  output logic [4:0]        start_rd,
  output logic [1:0]        start_pd,
  output logic              start_ua,
  output logic              start_ub,
  output logic              start_uc,
  output logic              start_ud,
  output logic              start_use_imm,
  output logic [31:0]       start_imm,
  output logic              start_ld,
  output logic              start_st,
  output logic              start_cmp,
  output logic              start_tid,
  output logic              start_writes,
  output logic [TRK_W-1:0]  start_trk,

  // pair allocation
  output logic              alloc_valid,
  output logic [3:0]        alloc_q,
  output logic              alloc_set,
  output logic [1:0]        alloc_mask,
  output logic [3:0]        alloc_need,
  output logic [3:0]        alloc_bank,
  output logic [15:0]       alloc_rows,

  // compare results
  input  logic              pred_write,
  input  logic [1:0]        pred_index,
  input  logic [4:0]        pred_thread,
  input  logic              pred_value
);

  import tiu_pkg::*;

  // DECODE
  logic [5:0]  op;
  logic        reads_a;
  logic        reads_b;
  logic        reads_c;
  logic        writes_rd;
  logic        is_cmp;
  logic        is_ld;
  logic        is_st;
  logic        is_tid;
  logic        zero_extend;
  logic        bi;
  logic [15:0] imm;

  assign op = head_instr[F_OP +: 6];
  assign bi = head_instr[F_BI];
  assign imm = head_instr[F_IMM +: 16];

  always_comb begin
    reads_a = 1'b0;
    reads_b = 1'b0;
    reads_c = 1'b0;
    writes_rd = 1'b0;
    is_cmp = 1'b0;
    is_ld = 1'b0;
    is_st = 1'b0;
    is_tid = 1'b0;
    zero_extend = 1'b0;
    case (op)
      OP_IADD, OP_ISUB, OP_IMUL, OP_IMIN, OP_IMAX, OP_FADD, OP_FMUL, OP_FMIN, OP_FMAX: begin
        reads_a = 1'b1;
        reads_b = 1'b1;
        writes_rd = 1'b1;
      end
      OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SHR, OP_SRA: begin
        reads_a = 1'b1;
        reads_b = 1'b1;
        writes_rd = 1'b1;
        zero_extend = 1'b1;
      end
      OP_IMAD, OP_FFMA: begin
        reads_a = 1'b1;
        reads_b = 1'b1;
        reads_c = 1'b1;
        writes_rd = 1'b1;
      end
      OP_MOV: begin
        reads_b = 1'b1;
        writes_rd = 1'b1;
      end
      OP_LUI: begin
        writes_rd = 1'b1;
        zero_extend = 1'b1;
      end
      OP_I2F, OP_F2I: begin
        reads_a = 1'b1;
        writes_rd = 1'b1;
      end
      OP_ISETLT, OP_ISETEQ, OP_ISETLE, OP_FSETLT, OP_FSETEQ, OP_FSETLE: begin
        reads_a = 1'b1;
        reads_b = 1'b1;
        is_cmp = 1'b1;
      end
      OP_TID: begin
        writes_rd = 1'b1;
        is_tid = 1'b1;
      end
      OP_LD: begin
        reads_a = 1'b1;
        writes_rd = 1'b1;
        is_ld = 1'b1;
      end
      OP_ST: begin
        reads_a = 1'b1;
        reads_b = 1'b1;
        is_st = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Loads and stores take bi as 0, and LUI always takes the immediate as b
  logic use_imm;
  logic ua;
  logic ub;
  logic uc;
  logic ud;

  assign use_imm = (bi && reads_b && !is_st) || op == OP_LUI;
  assign ua = head_instr[F_UA] && reads_a;
  assign ub = head_instr[F_UB] && reads_b && !use_imm;
  assign uc = head_instr[F_UC] && reads_c;
  assign ud = head_instr[F_UD] && writes_rd;

  // START
  logic [4:0] ra;
  logic [4:0] rb;
  logic [4:0] rc;
  logic [4:0] rd;
  logic       hazard;
  logic       busy_q;
  logic       last_set_q;

  assign ra = head_instr[F_RA +: 5];
  assign rb = head_instr[F_RB +: 5];
  assign rc = head_instr[F_RC +: 5];
  assign rd = head_instr[F_RD +: 5];

  assign hazard = (reads_a && !ua && pending[ra]) ||
                  (reads_b && !use_imm && !ub && pending[rb]) ||
                  (reads_c && !uc && pending[rc]) ||
                  (writes_rd && pending[rd]);

  assign head_uniform = ua || ub || uc || ud;
  assign start = head_valid && !busy_q && !hold && !hazard && slot_free && uniform_ready && (!is_ld || trk_free);

  assign start_set = !last_set_q;
  assign start_op = op;
  assign start_ra = ra;
  assign start_rb = rb;
  assign start_rc = rc;
  assign start_rd = rd;
  assign start_pd = head_instr[F_PD +: 2];
  assign start_ua = ua;
  assign start_ub = ub;
  assign start_uc = uc;
  assign start_ud = ud;
  assign start_use_imm = use_imm;
  assign start_imm = zero_extend ? {16'd0, imm} : {{16{imm[15]}}, imm};
  assign start_ld = is_ld;
  assign start_st = is_st;
  assign start_cmp = is_cmp;
  assign start_tid = is_tid;
  assign start_writes = writes_rd;
  assign start_trk = trk_free_index;

  // CURRENT INSTRUCTION
  logic [3:0] cur_q_q;
  logic       gap_q;
  logic       cur_pe_q;
  logic       cur_pn_q;
  logic [1:0] cur_ps_q;
  logic [3:0] cur_need_q;     // a, b, c, old when one thread is masked
  logic [3:0] cur_parity_q;   // low register bits of a, b, c, rd
  logic [15:0] cur_rows_q;    // bank rows of a, b, c, rd

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      last_set_q <= 1'b0;
      cur_q_q <= '0;
      gap_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      last_set_q <= start_set;
      cur_q_q <= '0;
      gap_q <= 1'b0;
    end else begin
      gap_q <= alloc_valid;
      if (alloc_valid) begin
        cur_q_q <= cur_q_q + 4'd1;
        if (cur_q_q == 4'd15) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cur_pe_q <= head_instr[F_PE];
      cur_pn_q <= head_instr[F_PN];
      cur_ps_q <= head_instr[F_PS +: 2];
      cur_need_q <= {writes_rd && !ud,
                     reads_c && !uc,
                     reads_b && !use_imm && !ub,
                     reads_a && !ua};
      cur_parity_q <= {rd[0], rc[0], rb[0], ra[0]};
      cur_rows_q <= {rd[4:1], rc[4:1], rb[4:1], ra[4:1]};
    end
  end

  // PREDICATES
  logic [31:0] pred_q [NUM_PREDS];
  logic [1:0]  pair_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < NUM_PREDS; p++) begin
        pred_q[p] <= '0;
      end
    end else if (pred_write) begin
      pred_q[pred_index][pred_thread] <= pred_value;
    end
  end

  assign pair_bits = pred_q[cur_ps_q][{cur_q_q, 1'b0} +: 2];

  // PAIR ALLOCATION
  logic active;
  logic partial;

  assign alloc_valid = busy_q && !gap_q && slot_free;
  assign alloc_q = cur_q_q;
  assign alloc_set = last_set_q;
  assign alloc_mask = cur_pe_q ? (pair_bits ^ {2{cur_pn_q}}) : 2'b11;
  assign active = alloc_mask != 2'b00;
  assign partial = alloc_mask == 2'b01 || alloc_mask == 2'b10;
  assign alloc_need = {cur_need_q[3] && partial, cur_need_q[2:0] & {3{active}}};
  assign alloc_bank = cur_parity_q ^ {4{cur_q_q[0]}};
  assign alloc_rows = cur_rows_q;

endmodule
