// Operand collector: thread-pair slots, bank reads, uniform copy and issue to the FMA and the LSU.
module tiu_collector #(
  parameter int TRK_W = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [3:0]        lane_id,
  input  logic              cfg_group,

  // uniform results
  input  logic              ur_valid,
  input  logic              ur_group,
  input  logic [4:0]        ur_reg,
  input  logic [31:0]       ur_data,

  // instruction start
  input  logic              start,
  input  logic              start_set,
  input  logic [5:0]        start_op,
  input  logic [4:0]        start_rd,
  input  logic [1:0]        start_pd,
  input  logic              start_ua,
  input  logic              start_ub,
  input  logic              start_uc,
  input  logic              start_ud,
  input  logic              start_use_imm,
  input  logic [31:0]       start_imm,
  input  logic              start_ld,
  input  logic              start_st,
  input  logic              start_cmp,
  input  logic              start_tid,
  input  logic              start_writes,
  input  logic [TRK_W-1:0]  start_trk,

  // uniform sources of the head instruction
  input  logic              head_valid,
  input  logic              head_uniform,
  input  logic [4:0]        head_ra,
  input  logic [4:0]        head_rb,
  input  logic [4:0]        head_rc,
  input  logic [4:0]        head_rd,
  output logic              uniform_ready,

  // pair allocation
  output logic              slot_free,
  input  logic              alloc_valid,
  input  logic [3:0]        alloc_q,
  input  logic              alloc_set,
  input  logic [1:0]        alloc_mask,
  input  logic [3:0]        alloc_need,   // a, b, c, old destination
  input  logic [3:0]        alloc_bank,
  input  logic [15:0]       alloc_rows,   // bank rows of a, b, c, rd

  // bank reads
  output logic [15:0]       read_req0,
  output logic [15:0]       read_req1,
  output logic [127:0]      read_addr,
  output logic [1:0]        read_oldest,
  input  logic [15:0]       read_grant0,
  input  logic [15:0]       read_grant1,
  input  logic              rdata_valid0,
  input  logic [3:0]        rdata_id0,
  input  logic [63:0]       rdata0,
  input  logic              rdata_valid1,
  input  logic [3:0]        rdata_id1,
  input  logic [63:0]       rdata1,

  // write-back space
  input  logic              space_one0,
  input  logic              space_one1,
  output logic              reserve0,
  output logic              reserve1,

  // LSU space
  input  logic              rb_free,
  input  logic              rq_space_two,

  // issue, one thread a cycle
  output logic              out_valid,
  output logic              out_fma,
  output logic              out_lsu,
  output logic [5:0]        out_op,
  output logic [31:0]       out_a,
  output logic [31:0]       out_b,
  output logic [31:0]       out_c,
  output logic [3:0]        out_q,
  output logic              out_lsb,
  output logic              out_active,
  output logic [1:0]        out_mask,
  output logic              out_write,
  output logic              out_cmp,
  output logic              out_ld,
  output logic              out_st,
  output logic              out_ud,
  output logic [4:0]        out_rd,
  output logic [1:0]        out_pd,
  output logic [TRK_W-1:0]  out_trk
);

  import tiu_pkg::*;

  localparam int SLOTS = 4;
  localparam int OPS = 4;
  localparam int OP_A = 0;
  localparam int OP_B = 1;
  localparam int OP_C = 2;
  localparam int OP_OLD = 3;

  // INSTRUCTION SETS
  logic [5:0]       set_op     [2];
  logic [4:0]       set_rd     [2];
  logic [1:0]       set_pd     [2];
  logic             set_ua     [2];
  logic             set_ub     [2];
  logic             set_uc     [2];
  logic             set_ud     [2];
  logic             set_use_imm[2];
  logic [31:0]      set_imm    [2];
  logic             set_ld     [2];
  logic             set_st     [2];
  logic             set_cmp    [2];
  logic             set_tid    [2];
  logic             set_writes [2];
  logic [TRK_W-1:0] set_trk    [2];

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic set_clk;

    tiu_clock_gate u_gate (
      .clk      (clk),
      .enable   ((start && start_set == 1'(set)) || rst),
      .scan_en  (scan_en),
      .gated_clk(set_clk)
    );

    logic [5:0]       op_q;
    logic [4:0]       rd_q;
    logic [1:0]       pd_q;
    logic [4:0]       flags_q;
    logic [31:0]      imm_q;
    logic [4:0]       kind_q;
    logic [TRK_W-1:0] trk_q;

    always_ff @(posedge set_clk) begin
      op_q <= start_op;
      rd_q <= start_rd;
      pd_q <= start_pd;
      flags_q <= {start_ua, start_ub, start_uc, start_ud, start_use_imm};
      imm_q <= start_imm;
      kind_q <= {start_ld, start_st, start_cmp, start_tid, start_writes};
      trk_q <= start_trk;
    end

    assign set_op[set] = op_q;
    assign set_rd[set] = rd_q;
    assign set_pd[set] = pd_q;
    assign {set_ua[set], set_ub[set], set_uc[set], set_ud[set], set_use_imm[set]} = flags_q;
    assign set_imm[set] = imm_q;
    assign {set_ld[set], set_st[set], set_cmp[set], set_tid[set], set_writes[set]} = kind_q;
    assign set_trk[set] = trk_q;
  end

  // UNIFORM COPY
  logic [31:0] uniform_copy [NUM_REGS];

  for (genvar r = 0; r < NUM_REGS; r++) begin : g_copy
    logic copy_clk;

    tiu_clock_gate u_gate (
      .clk      (clk),
      .enable   ((ur_valid && ur_group == cfg_group && ur_reg == 5'(r)) || rst),
      .scan_en  (scan_en),
      .gated_clk(copy_clk)
    );

    logic [31:0] value_q;

    always_ff @(posedge copy_clk) begin
      value_q <= ur_data;
    end

    assign uniform_copy[r] = value_q;
  end

  // SLOT STATE
  logic             slot_valid_q [SLOTS];
  logic [3:0]       slot_q_q     [SLOTS];
  logic             slot_set_q   [SLOTS];
  logic [1:0]       slot_mask_q  [SLOTS];
  logic [15:0]      slot_rows_q  [SLOTS];
  logic [OPS-1:0]   want0_q      [SLOTS];
  logic [OPS-1:0]   want1_q      [SLOTS];
  logic [1:0]       alloc_ptr_q;
  logic [1:0]       issue_ptr_q;
  logic             phase_q;
  logic             issue_go;
  logic             issue_done;

  assign slot_free = !slot_valid_q[alloc_ptr_q];
  assign read_oldest = issue_ptr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr_q <= '0;
      issue_ptr_q <= '0;
    end else begin
      if (alloc_valid) begin
        alloc_ptr_q <= alloc_ptr_q + 2'd1;
      end
      if (issue_done) begin
        issue_ptr_q <= issue_ptr_q + 2'd1;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic           alloc_here;
    logic           valid_q;
    logic [OPS-1:0] want_bank0_q;
    logic [OPS-1:0] want_bank1_q;
    logic [3:0]     pair_q;
    logic           set_q;
    logic [1:0]     mask_q;
    logic [15:0]    rows_q;

    assign alloc_here = alloc_valid && alloc_ptr_q == 2'(s);

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        want_bank0_q <= '0;
        want_bank1_q <= '0;
      end else if (alloc_here) begin
        valid_q <= 1'b1;
        want_bank0_q <= alloc_need & ~alloc_bank;
        want_bank1_q <= alloc_need & alloc_bank;
      end else begin
        if (issue_done && issue_ptr_q == 2'(s)) begin
          valid_q <= 1'b0;
        end
        want_bank0_q <= want_bank0_q & ~read_grant0[s*OPS +: OPS];
        want_bank1_q <= want_bank1_q & ~read_grant1[s*OPS +: OPS];
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        pair_q <= alloc_q;
        set_q <= alloc_set;
        mask_q <= alloc_mask;
        rows_q <= alloc_rows;
      end
    end

    assign slot_valid_q[s] = valid_q;
    assign want0_q[s] = want_bank0_q;
    assign want1_q[s] = want_bank1_q;
    assign slot_q_q[s] = pair_q;
    assign slot_set_q[s] = set_q;
    assign slot_mask_q[s] = mask_q;
    assign slot_rows_q[s] = rows_q;
  end

  // LATCHED UNIFORM SOURCES
  // The uniform sources of the instruction at the head are read from the copy
  // into the free set before it starts, one a cycle. The front end sends no
  // write to such a register until every lane has started the instruction, and
  // a value that the instruction needs reaches the copy before the instruction
  // reaches the buffer, so the set holds the values that program order gives.
  logic        pre_active_q;
  logic        pre_done_q;
  logic [1:0]  pre_step_q;
  logic        set_busy;
  logic [31:0] pre_value;
  logic [31:0] uniform_latched [2][OPS];
  logic [4:0]  head_reg [OPS];

  assign head_reg[OP_A] = head_ra;
  assign head_reg[OP_B] = head_rb;
  assign head_reg[OP_C] = head_rc;
  assign head_reg[OP_OLD] = head_rd;

  always_comb begin
    set_busy = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      set_busy = set_busy || (slot_valid_q[s] && slot_set_q[s] == start_set);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pre_active_q <= 1'b0;
      pre_done_q <= 1'b0;
      pre_step_q <= '0;
    end else if (start) begin
      pre_active_q <= 1'b0;
      pre_done_q <= 1'b0;
      pre_step_q <= '0;
    end else if (pre_active_q) begin
      pre_step_q <= pre_step_q + 2'd1;
      if (pre_step_q == 2'd3) begin
        pre_active_q <= 1'b0;
        pre_done_q <= 1'b1;
      end
    end else if (head_valid && head_uniform && !pre_done_q && !set_busy) begin
      pre_active_q <= 1'b1;
    end
  end

  assign uniform_ready = !head_uniform || pre_done_q;
  assign pre_value = uniform_copy[head_reg[pre_step_q]];

  for (genvar set = 0; set < 2; set++) begin : g_latch_set
    for (genvar operand = 0; operand < OPS; operand++) begin : g_latch
      logic step;
      logic latch_clk;
      logic [31:0] value_q;

      assign step = pre_active_q && pre_step_q == 2'(operand);

      tiu_clock_gate u_gate (
        .clk      (clk),
        .enable   ((step && start_set == 1'(set)) || rst),
        .scan_en  (scan_en),
        .gated_clk(latch_clk)
      );

      always_ff @(posedge latch_clk) begin
        value_q <= pre_value;
      end

      assign uniform_latched[set][operand] = value_q;
    end
  end

  // READ REQUESTS
  for (genvar s = 0; s < SLOTS; s++) begin : g_request
    assign read_req0[s*OPS +: OPS] = want0_q[s];
    assign read_req1[s*OPS +: OPS] = want1_q[s];

    for (genvar operand = 0; operand < OPS; operand++) begin : g_addr
      assign read_addr[(s*OPS+operand)*8 +: 8] = {slot_rows_q[s][4*operand +: 4], slot_q_q[s]};
    end
  end

  // OPERAND REGISTERS
  logic [63:0] slot_a [SLOTS];
  logic [31:0] slot_b [SLOTS][2];
  logic [63:0] slot_c [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_operand
    logic from0_a;
    logic from1_a;
    logic from0_c;
    logic from1_c;
    logic a_clk;
    logic c_clk;

    assign from0_a = rdata_valid0 && rdata_id0 == 4'(s*OPS+OP_A);
    assign from1_a = rdata_valid1 && rdata_id1 == 4'(s*OPS+OP_A);
    assign from0_c = rdata_valid0 && rdata_id0 == 4'(s*OPS+OP_C);
    assign from1_c = rdata_valid1 && rdata_id1 == 4'(s*OPS+OP_C);

    tiu_clock_gate u_gate_a (
      .clk      (clk),
      .enable   (from0_a || from1_a || rst),
      .scan_en  (scan_en),
      .gated_clk(a_clk)
    );

    tiu_clock_gate u_gate_c (
      .clk      (clk),
      .enable   (from0_c || from1_c || rst),
      .scan_en  (scan_en),
      .gated_clk(c_clk)
    );

    logic [63:0] a_q;
    logic [63:0] c_q;

    always_ff @(posedge a_clk) begin
      a_q <= from1_a ? rdata1 : rdata0;
    end

    always_ff @(posedge c_clk) begin
      c_q <= from1_c ? rdata1 : rdata0;
    end

    assign slot_a[s] = a_q;
    assign slot_c[s] = c_q;

    // Operand b of an active thread, or the old destination of a masked one
    for (genvar t = 0; t < 2; t++) begin : g_half
      logic from0;
      logic from1;
      logic b_clk;

      assign from0 = rdata_valid0 &&
                     ((rdata_id0 == 4'(s*OPS+OP_B) && slot_mask_q[s][t]) ||
                      (rdata_id0 == 4'(s*OPS+OP_OLD) && !slot_mask_q[s][t]));
      assign from1 = rdata_valid1 &&
                     ((rdata_id1 == 4'(s*OPS+OP_B) && slot_mask_q[s][t]) ||
                      (rdata_id1 == 4'(s*OPS+OP_OLD) && !slot_mask_q[s][t]));

      tiu_clock_gate u_gate_b (
        .clk      (clk),
        .enable   (from0 || from1 || rst),
        .scan_en  (scan_en),
        .gated_clk(b_clk)
      );

      logic [31:0] b_q;

      always_ff @(posedge b_clk) begin
        b_q <= from1 ? rdata1[32*t +: 32] : rdata0[32*t +: 32];
      end

      assign slot_b[s][t] = b_q;
    end
  end

  // HEAD PAIR
  logic [1:0]       head;
  logic             head_set;
  logic [1:0]       head_mask;
  logic [3:0]       head_q;
  logic             head_ready;
  logic             head_active;
  logic             head_ld;
  logic             head_st;
  logic             head_fma;
  logic             head_lsu;
  logic             head_write;
  logic             head_bank;
  logic             head_space;

  assign head = issue_ptr_q;
  assign head_set = slot_set_q[head];
  assign head_mask = slot_mask_q[head];
  assign head_q = slot_q_q[head];

  assign head_ready = slot_valid_q[head] &&
                      want0_q[head] == '0 &&
                      want1_q[head] == '0 &&
                      !(rdata_valid0 && rdata_id0[3:2] == head) &&
                      !(rdata_valid1 && rdata_id1[3:2] == head);

  assign head_active = head_mask != 2'b00;
  assign head_ld = set_ld[head_set];
  assign head_st = set_st[head_set];
  assign head_lsu = (head_ld || head_st) && head_active;
  assign head_write = set_writes[head_set] && (head_active || set_ud[head_set]) && !head_lsu;
  assign head_fma = head_write || (set_cmp[head_set] && head_active);
  assign head_bank = set_rd[head_set][0] ^ head_q[0];
  assign head_space = (!head_write || (head_bank ? space_one1 : space_one0)) &&
                      (!head_lsu || rq_space_two) &&
                      (!(head_lsu && head_ld) || rb_free);

  // Both threads of a pair issue in consecutive cycles, so the space for the
  // second is checked with the first.
  assign issue_go = !phase_q && head_ready && head_space;
  assign issue_done = phase_q;
  assign reserve0 = issue_go && head_write && !head_bank;
  assign reserve1 = issue_go && head_write && head_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= issue_go;
    end
  end

  // OPERAND SELECTION
  logic        thread;
  logic        thread_active;
  logic [31:0] sel_a;
  logic [31:0] sel_b;
  logic [31:0] sel_c;
  logic [5:0]  sel_op;
  logic [31:0] thread_id;

  assign thread = phase_q;
  assign thread_active = head_mask[thread];
  assign thread_id = {23'd0, lane_id, head_q, thread};

  always_comb begin
    sel_a = set_ua[head_set] ? uniform_latched[head_set][OP_A] : slot_a[head][32*thread +: 32];

    if (!thread_active) begin
      sel_b = set_ud[head_set] ? uniform_latched[head_set][OP_OLD] : slot_b[head][thread];
    end else if (set_use_imm[head_set]) begin
      sel_b = set_imm[head_set];
    end else if (set_tid[head_set]) begin
      sel_b = thread_id;
    end else if (set_ub[head_set]) begin
      sel_b = uniform_latched[head_set][OP_B];
    end else begin
      sel_b = slot_b[head][thread];
    end

    if (head_ld || head_st) begin
      sel_c = set_imm[head_set];
    end else if (set_uc[head_set]) begin
      sel_c = uniform_latched[head_set][OP_C];
    end else begin
      sel_c = slot_c[head][32*thread +: 32];
    end

    if (!thread_active || set_tid[head_set] || head_ld) begin
      sel_op = OP_MOV;
    end else begin
      sel_op = set_op[head_set];
    end
  end

  // ISSUE REGISTERS
  logic issuing;

  assign issuing = issue_go || phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_fma <= 1'b0;
      out_lsu <= 1'b0;
    end else begin
      out_valid <= issuing;
      out_fma <= issuing && head_fma;
      out_lsu <= issuing && (head_ld || head_st);
    end
  end

  always_ff @(posedge clk) begin
    if (issuing) begin
      out_op <= sel_op;
      out_a <= sel_a;
      out_b <= sel_b;
      out_c <= sel_c;
      out_q <= head_q;
      out_lsb <= thread;
      out_active <= thread_active;
      out_mask <= head_mask;
      out_write <= head_write;
      out_cmp <= set_cmp[head_set];
      out_ld <= head_ld;
      out_st <= head_st;
      out_ud <= set_ud[head_set];
      out_rd <= set_rd[head_set];
      out_pd <= set_pd[head_set];
      out_trk <= set_trk[head_set];
    end
  end

  // INVARIANTS
  // Checked only from the first reset on, because the state before it is
  // arbitrary (a gate-level run of the top starts from random values).
  logic checking_q = 1'b0;

  always_ff @(posedge clk) begin
    checking_q <= checking_q || rst;
    if (checking_q && !rst) begin
      assert (!(alloc_valid && slot_valid_q[alloc_ptr_q]))
        else $error("pair allocated into a busy slot");
      assert (!(phase_q && !slot_valid_q[head]))
        else $error("second thread issued from an empty slot");
    end
  end

endmodule
