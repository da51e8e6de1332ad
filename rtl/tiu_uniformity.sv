// Uniform tags, steering and in-order issue of the front end, with the uniform hazard records.
module tiu_uniformity (
  input  logic        clk,
  input  logic        rst,

  input  logic        landing_valid,
  input  logic [63:0] landing_instr,
  input  logic        landing_group,
  output logic        landing_pop,

  input  logic        accept_valid,
  input  logic        accept_group,

  input  logic [1:0]  grant,                  // from the skew tracker, registered
  input  logic [8:0]  slowest [2],            // from the skew tracker, registered

  output logic        bc_issue,
  output logic        bc_issue_group,
  output logic [63:0] bc_issue_instr,
  input  logic        bc_sent_valid,          // broadcast register, one cycle after the issue
  input  logic        bc_sent_group,

  output logic        u_valid,
  output logic        u_go,
  output logic        u_group,
  output logic [5:0]  u_op,
  output logic [4:0]  u_rd,
  output logic [4:0]  u_ra,
  output logic [4:0]  u_rb,
  output logic [4:0]  u_rc,
  output logic        u_read_a,
  output logic        u_read_b,
  output logic        u_three,
  output logic        u_bi,
  output logic [15:0] u_imm,
  input  logic        u_issue,

  output logic        q_group,                // lane instruction at the head, for the scoreboard
  output logic [3:0]  q_enable,
  output logic [4:0]  q_reg [4],
  input  logic        q_busy,

  input  logic        u_done_valid,
  input  logic        u_done_group,

  input  logic        map_clear,
  output logic [1:0]  front_idle
);

  import tiu_pkg::*;

  // DECODE
  typedef struct packed {
    logic        group;
    logic [63:0] instr;
    logic        block;
    logic        class_a;
    logic        read_a;
    logic        read_b;
    logic        read_c;
    logic        write_rd;
  } decoded_t;

  function automatic decoded_t decode(input logic [63:0] instr, input logic group);
    decoded_t d;
    logic [5:0] op;
    logic       bi;
    op = instr[F_OP +: 6];
    bi = instr[F_BI];
    d = '0;
    d.group = group;
    d.instr = instr;
    d.block = op == OP_BLOCK;
    d.class_a = (op >= OP_IADD) && (op <= OP_F2I);
    case (op)
      OP_MOV, OP_LUI, OP_TID: d.read_a = 1'b0;
      default: d.read_a = 1'b1;
    endcase
    case (op)
      OP_IADD, OP_ISUB, OP_IMUL, OP_IMAD, OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SHR, OP_SRA,
      OP_IMIN, OP_IMAX, OP_MOV, OP_FADD, OP_FMUL, OP_FFMA, OP_FMIN, OP_FMAX,
      OP_ISETLT, OP_ISETEQ, OP_ISETLE, OP_FSETLT, OP_FSETEQ, OP_FSETLE: d.read_b = !bi;
      OP_ST: d.read_b = 1'b1;
      default: d.read_b = 1'b0;
    endcase
    d.read_c = (op == OP_IMAD) || (op == OP_FFMA);
    d.write_rd = d.class_a || (op == OP_TID) || (op == OP_LD);
    return d;
  endfunction

  function automatic logic known_op(input logic [5:0] op);
    return ((op >= OP_BLOCK) && (op <= OP_F2I)) || ((op >= OP_ISETLT) && (op <= OP_FSETLE)) ||
           ((op >= OP_TID) && (op <= OP_ST));
  endfunction

  // D STAGE
  decoded_t decoded_q;
  logic     decoded_valid_q;
  logic     steer;
  logic     decoded_load;
  logic     landing_drop;

  assign decoded_load = landing_valid & (!decoded_valid_q | steer);
  assign landing_pop = decoded_load;
  assign landing_drop = decoded_load & !known_op(landing_instr[F_OP +: 6]);

  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_valid_q <= 1'b0;
    end else if (decoded_load) begin
      decoded_valid_q <= known_op(landing_instr[F_OP +: 6]);
    end else if (steer) begin
      decoded_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decoded_load) begin
      decoded_q <= decode(landing_instr, landing_group);
    end
  end

  // UNIFORM TAGS AND STEERING
  logic [31:0] tag_q [2];
  logic [31:0] tags;
  logic [4:0]  d_rd;
  logic [4:0]  d_ra;
  logic [4:0]  d_rb;
  logic [4:0]  d_rc;
  logic        tag_a;
  logic        tag_b;
  logic        tag_c;
  logic        tag_d;
  logic        to_scalar;
  logic [3:0]  uniform_bits;
  logic        issue_room_q;

  assign tags = tag_q[decoded_q.group];
  assign d_rd = decoded_q.instr[F_RD +: 5];
  assign d_ra = decoded_q.instr[F_RA +: 5];
  assign d_rb = decoded_q.instr[F_RB +: 5];
  assign d_rc = decoded_q.instr[F_RC +: 5];
  assign tag_a = tags[d_ra];
  assign tag_b = tags[d_rb];
  assign tag_c = tags[d_rc];
  assign tag_d = tags[d_rd];

  assign to_scalar = decoded_q.class_a & !decoded_q.instr[F_PE] &
                     (!decoded_q.read_a | tag_a) & (!decoded_q.read_b | tag_b) & (!decoded_q.read_c | tag_c);
  assign uniform_bits = {decoded_q.read_a & tag_a, decoded_q.read_b & tag_b,
                         decoded_q.read_c & tag_c, decoded_q.write_rd & tag_d};
  assign steer = decoded_valid_q & issue_room_q;

  for (genvar g = 0; g < 2; g++) begin : g_tags
    always_ff @(posedge clk) begin
      if (rst || map_clear) begin
        tag_q[g] <= '0;
      end else if (steer && (decoded_q.group == 1'(g))) begin
        if (decoded_q.block) begin
          tag_q[g] <= '0;
        end else if (to_scalar) begin
          tag_q[g][d_rd] <= 1'b1;
        end else if (decoded_q.write_rd) begin
          tag_q[g][d_rd] <= 1'b0;
        end
      end
    end
  end

  // ISSUE QUEUE
  // Two entries, so that the steering stage sees a registered room flag and
  // not the issue decision of the same cycle.
  typedef struct packed {
    logic        uniform;
    logic        group;
    logic [63:0] instr;
    logic        read_a;
    logic        read_b;
    logic        read_c;
    logic        record_valid;            // last lane instruction that read rd or wrote it while uniform
    logic [8:0]  record_seq;
  } issue_t;

  issue_t      entry_q [2];
  logic [1:0]  entry_valid_q;
  logic        head_q;
  issue_t      head;
  logic        head_valid;
  logic        issue;
  logic        l_issue;
  issue_t      incoming;
  logic        push;
  logic [1:0]  count_next;

  assign head = entry_q[head_q];
  assign head_valid = entry_valid_q[head_q];
  assign push = steer & !decoded_q.block;
  assign count_next = 2'(entry_valid_q[0]) + 2'(entry_valid_q[1]) + 2'(push) - 2'(issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_room_q <= 1'b0;
    end else begin
      issue_room_q <= count_next < 2'd2;
    end
  end

  // HAZARD RECORDS
  logic        record_valid_q [2][32];
  logic [31:0][8:0] record_seq_q [2];
  logic [8:0]  seq_q [2];
  logic [3:0]  l_touch;
  logic [4:0]  l_reg [4];
  logic [8:0]  l_seq;

  assign l_reg[0] = head.instr[F_RA +: 5];
  assign l_reg[1] = head.instr[F_RB +: 5];
  assign l_reg[2] = head.instr[F_RC +: 5];
  assign l_reg[3] = head.instr[F_RD +: 5];
  assign l_touch = head.instr[F_UD +: 4];
  assign l_seq = seq_q[head.group];

  function automatic logic touches(input logic [3:0] touch, input logic [4:0] regs [4], input logic [4:0] x);
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < 4; k++) begin
      hit = hit | (touch[3-k] & (regs[k] == x));
    end
    return hit;
  endfunction

  // A uniform instruction copies the record of its destination when it is
  // steered. A lane instruction issuing in that cycle or later is not in the
  // copy, so queued entries take it from a register of the last issue one
  // cycle on, and the head does not issue while that register names its
  // destination.
  logic       last_valid_q;
  logic       last_group_q;
  logic [3:0] last_touch_q;
  logic [4:0] last_reg_q [4];
  logic [8:0] last_seq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid_q <= 1'b0;
    end else begin
      last_valid_q <= l_issue;
    end
  end

  always_ff @(posedge clk) begin
    last_group_q <= head.group;
    last_touch_q <= l_touch;
    last_reg_q <= l_reg;
    last_seq_q <= l_seq;
  end

  always_comb begin
    incoming = '0;
    incoming.uniform = to_scalar;
    incoming.group = decoded_q.group;
    incoming.instr = decoded_q.instr;
    incoming.instr[F_UD +: 4] = to_scalar ? 4'b0000 : uniform_bits;
    incoming.read_a = decoded_q.read_a;
    incoming.read_b = decoded_q.read_b;
    incoming.read_c = decoded_q.read_c;
    incoming.record_valid = record_valid_q[decoded_q.group][d_rd];
    incoming.record_seq = record_seq_q[decoded_q.group][d_rd];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= 2'b00;
      head_q <= 1'b0;
    end else begin
      if (issue) begin
        entry_valid_q[head_q] <= 1'b0;
        head_q <= !head_q;
      end
      if (push) begin
        entry_valid_q[head_q ^ entry_valid_q[head_q]] <= 1'b1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic slot;
    assign slot = 1'(e);

    always_ff @(posedge clk) begin
      if (push && ((head_q ^ entry_valid_q[head_q]) == slot)) begin
        entry_q[e] <= incoming;
      end else if (last_valid_q && entry_valid_q[e] && entry_q[e].uniform && (entry_q[e].group == last_group_q) &&
                   touches(last_touch_q, last_reg_q, entry_q[e].instr[F_RD +: 5])) begin
        entry_q[e].record_valid <= 1'b1;
        entry_q[e].record_seq <= last_seq_q;
      end
    end
  end

  // ISSUE
  logic [8:0] since_record;

  assign since_record = slowest[head.group] - head.record_seq - 9'd1;
  assign u_valid = head_valid & head.uniform;
  assign u_go = (!head.record_valid | !since_record[8]) &
                !(last_valid_q & (last_group_q == head.group) & touches(last_touch_q, last_reg_q, u_rd));
  assign u_group = head.group;
  assign u_op = head.instr[F_OP +: 6];
  assign u_rd = head.instr[F_RD +: 5];
  assign u_ra = head.instr[F_RA +: 5];
  assign u_rb = head.instr[F_RB +: 5];
  assign u_rc = head.instr[F_RC +: 5];
  assign u_read_a = head.read_a;
  assign u_read_b = head.read_b;
  assign u_three = head.read_c;
  assign u_bi = head.instr[F_BI];
  assign u_imm = head.instr[F_IMM +: 16];

  assign q_group = head.group;
  assign q_enable = {l_touch[0], l_touch[1], l_touch[2], l_touch[3]} & {4{head_valid & !head.uniform}};
  assign q_reg = l_reg;

  assign l_issue = head_valid & !head.uniform & grant[head.group] & !q_busy;
  assign issue = l_issue | u_issue;

  assign bc_issue = l_issue;
  assign bc_issue_group = head.group;
  assign bc_issue_instr = head.instr;

  // RECORD TABLE
  // Records are written when a lane instruction issues, and swept one a group
  // each cycle so that none outlives the modular range of the positions.
  logic [4:0] sweep_q;

  always_ff @(posedge clk) begin
    if (rst || map_clear) begin
      sweep_q <= '0;
    end else begin
      sweep_q <= sweep_q + 5'd1;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_records
    logic [8:0] sweep_since;
    logic       write_group;

    assign sweep_since = slowest[g] - record_seq_q[g][sweep_q] - 9'd1;
    assign write_group = l_issue & (head.group == 1'(g));

    always_ff @(posedge clk) begin
      if (rst || map_clear) begin
        seq_q[g] <= '0;
      end else if (write_group) begin
        seq_q[g] <= seq_q[g] + 9'd1;
      end
    end

    for (genvar r = 0; r < 32; r++) begin : g_reg
      logic write_record;

      assign write_record = write_group & touches(l_touch, l_reg, 5'(r));

      always_ff @(posedge clk) begin
        if (rst || map_clear) begin
          record_valid_q[g][r] <= 1'b0;
        end else if (write_record) begin
          record_valid_q[g][r] <= 1'b1;
        end else if ((sweep_q == 5'(r)) && !sweep_since[8]) begin
          record_valid_q[g][r] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (write_record) begin
          record_seq_q[g][r] <= l_seq;
        end
      end
    end
  end

  // IDLE
  // Instructions are counted from intake until they are dropped, broadcast or
  // written to the scalar result register.
  for (genvar g = 0; g < 2; g++) begin : g_idle
    logic [5:0] pending_q;
    logic       idle_q;
    logic       arrive;
    logic       dropped;
    logic       block_done;
    logic       sent;
    logic       done;
    logic [2:0] leave;
    logic [2:0] leave_q;

    assign arrive = accept_valid & (accept_group == 1'(g));
    assign dropped = landing_drop & (landing_group == 1'(g));
    assign block_done = steer & decoded_q.block & (decoded_q.group == 1'(g));
    assign sent = bc_sent_valid & (bc_sent_group == 1'(g));
    assign done = u_done_valid & (u_done_group == 1'(g));
    assign leave = 3'(dropped) + 3'(block_done) + 3'(sent) + 3'(done);

    // Departures are counted a cycle late, which can only delay the idle flag
    always_ff @(posedge clk) begin
      if (rst) begin
        leave_q <= '0;
        pending_q <= '0;
        idle_q <= 1'b1;
      end else begin
        leave_q <= leave;
        pending_q <= pending_q + 6'(arrive) - 6'(leave_q);
        idle_q <= (pending_q + 6'(arrive) - 6'(leave_q)) == '0;
      end
    end

    assign front_idle[g] = idle_q;
  end

endmodule
