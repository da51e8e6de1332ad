// Self-checking unit testbench of the lane-pair partition against an in-bench instruction model.
`timescale 1ns/1ps

module tb_lane_pair;

  import tiu_pkg::*;

  localparam int M = LANES_PER_PAIR;
  localparam logic [2:0] PAIR = 3'd5;
  localparam int BASE_STORE = 32'h0001_0000;
  localparam int BASE_LOAD = 32'h0008_0000;

  // CLOCK AND PORTS
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic              rst_n;
  logic              scan_en;
  logic [7:0]        scan_in;
  logic [7:0]        scan_out;
  logic [2:0]        cfg_pair;
  logic [M-1:0]      cfg_group;
  logic              bc_valid;
  logic [M-1:0]      bc_lane_en;
  logic [63:0]       bc_instr;
  logic [M-1:0]      trk_start;
  logic [M-1:0]      trk_hold;
  logic              ur_valid;
  logic              ur_group;
  logic [4:0]        ur_reg;
  logic [31:0]       ur_data;
  logic              mq_valid;
  logic [127:0]      mq_data;
  logic              mq_credit;
  logic              mr_valid;
  logic [127:0]      mr_data;
  logic [15:0]       mr_tag;

  tiu_lane_pair dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .cfg_pair  (cfg_pair),
    .cfg_group (cfg_group),
    .bc_valid  (bc_valid),
    .bc_lane_en(bc_lane_en),
    .bc_instr  (bc_instr),
    .trk_start (trk_start),
    .trk_hold  (trk_hold),
    .ur_valid  (ur_valid),
    .ur_group  (ur_group),
    .ur_reg    (ur_reg),
    .ur_data   (ur_data),
    .mq_valid  (mq_valid),
    .mq_data   (mq_data),
    .mq_credit (mq_credit),
    .mr_valid  (mr_valid),
    .mr_data   (mr_data),
    .mr_tag    (mr_tag)
  );

  // MODEL STATE
  typedef struct packed {
    logic [31:0] addr;
    logic [31:0] data;
    logic        store;
    logic [4:0]  thread;
    logic [4:0]  rd;
  } request_t;

  typedef struct {
    bit          uniform;
    logic [63:0] instr;
    logic [4:0]  ureg;
    logic [31:0] uvalue;
  } item_t;

  typedef struct {
    int           ready;
    logic [15:0]  tag;
    logic [127:0] block;
  } return_t;

  logic [31:0] model_reg  [M][32][32];
  logic [31:0] model_pred [M][4];
  logic [31:0] model_uniform [2][32];
  bit          model_tag  [2][32];
  logic [31:0] model_mem  [int unsigned];
  logic [31:0] run_mem    [int unsigned];
  request_t    expected   [M][$];
  item_t       program_q  [2][$];
  return_t     returns    [$];
  int          errors;
  int          cycle;

  function automatic logic [31:0] mem_init(logic [31:0] addr);
    return (addr * 32'h9E37_79B9) ^ 32'h5A5A_0F0F;
  endfunction

  function automatic logic [31:0] model_read(logic [31:0] addr);
    if (model_mem.exists(addr)) begin
      return model_mem[addr];
    end
    return mem_init(addr);
  endfunction

  function automatic logic [31:0] run_read(logic [31:0] addr);
    if (run_mem.exists(addr)) begin
      return run_mem[addr];
    end
    return mem_init(addr);
  endfunction

  // INSTRUCTION ENCODING
  function automatic logic [63:0] encode(logic [5:0] op, logic [4:0] rd, logic [4:0] ra, logic [4:0] rb,
                                         logic [4:0] rc, logic pe, logic pn, logic [1:0] ps,
                                         logic [1:0] pd, logic bi, logic [15:0] imm);
    logic [63:0] word;
    word = '0;
    word[F_OP +: 6] = op;
    word[F_RD +: 5] = rd;
    word[F_RA +: 5] = ra;
    word[F_RB +: 5] = rb;
    word[F_RC +: 5] = rc;
    word[F_PE] = pe;
    word[F_PN] = pn;
    word[F_PS +: 2] = ps;
    word[F_PD +: 2] = pd;
    word[F_BI] = bi;
    word[F_IMM +: 16] = imm;
    return word;
  endfunction

  // FP32 through real, written out because Verilator widens shortreal to real.
  // The tests use only normal values that FP32 holds, where this is exact.
  function automatic real to_real(logic [31:0] bits);
    real magnitude;
    int  exponent;
    if (bits[30:23] == 8'd0) begin
      return 0.0;
    end
    exponent = bits[30:23];
    exponent = exponent - 127;
    magnitude = 1.0 + real'(bits[22:0]) / 8388608.0;
    magnitude = magnitude * (2.0 ** exponent);
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] to_bits(real value);
    logic [63:0] wide;
    logic [23:0] mantissa;
    int          exponent;
    logic        round_up;
    wide = $realtobits(value);
    if (wide[62:52] == 11'd0) begin
      return {wide[63], 31'd0};
    end
    exponent = wide[62:52];
    exponent = exponent - 1023 + 127;
    mantissa = {1'b1, wide[51:29]};
    round_up = wide[28] && (wide[27:0] != '0 || mantissa[0]);
    if (round_up) begin
      if (mantissa == 24'hFF_FFFF) begin
        mantissa = 24'h80_0000;
        exponent++;
      end else begin
        mantissa++;
      end
    end
    if (exponent <= 0) begin
      return {wide[63], 31'd0};
    end
    if (exponent >= 255) begin
      return {wide[63], 8'hFF, 23'd0};
    end
    return {wide[63], 8'(exponent), mantissa[22:0]};
  endfunction

  function automatic logic [31:0] alu(logic [5:0] op, logic [31:0] a, logic [31:0] b, logic [31:0] c,
                                      output logic flag);
    real fa;
    real fb;
    real fc;
    fa = to_real(a);
    fb = to_real(b);
    fc = to_real(c);
    flag = 1'b0;
    case (op)
      OP_IADD: return a + b;
      OP_ISUB: return a - b;
      OP_IMUL: return a * b;
      OP_IMAD: return a * b + c;
      OP_AND: return a & b;
      OP_OR: return a | b;
      OP_XOR: return a ^ b;
      OP_SHL: return a << b[4:0];
      OP_SHR: return a >> b[4:0];
      OP_SRA: return $signed(a) >>> b[4:0];
      OP_IMIN: return ($signed(a) < $signed(b)) ? a : b;
      OP_IMAX: return ($signed(a) > $signed(b)) ? a : b;
      OP_MOV: return b;
      OP_LUI: return b << 16;
      OP_FADD: return to_bits(fa + fb);
      OP_FMUL: return to_bits(fa * fb);
      OP_FFMA: return to_bits(fa * fb + fc);
      OP_FMIN: return (fa < fb) ? a : b;
      OP_FMAX: return (fa > fb) ? a : b;
      OP_I2F: return to_bits(real'($signed(a)));
      OP_F2I: return 32'($rtoi(fa));
      OP_ISETLT: flag = $signed(a) < $signed(b);
      OP_ISETEQ: flag = a == b;
      OP_ISETLE: flag = $signed(a) <= $signed(b);
      OP_FSETLT: flag = fa < fb;
      OP_FSETEQ: flag = fa == fb;
      OP_FSETLE: flag = fa <= fb;
      default: return 32'd0;
    endcase
    return 32'd0;
  endfunction

  // PROGRAM GENERATION
  // Tests list their instructions first. Each one is then run on the model, with
  // the uniform flags that the front end would set, and its memory requests are
  // queued as the expected stream of every lane of the group. Verilator expands a
  // task at every call, so the model is called from one place only.
  typedef struct {
    int          group;
    item_t       item;
  } listed_t;

  listed_t listed [$];

  task automatic emit(int group, logic [63:0] word);
    listed_t entry;
    entry.group = group;
    entry.item.uniform = 1'b0;
    entry.item.instr = word;
    entry.item.ureg = '0;
    entry.item.uvalue = '0;
    listed.push_back(entry);
  endtask

  task automatic uniform_write(int group, logic [4:0] register, logic [31:0] value);
    listed_t entry;
    entry.group = group;
    entry.item.uniform = 1'b1;
    entry.item.instr = '0;
    entry.item.ureg = register;
    entry.item.uvalue = value;
    listed.push_back(entry);
  endtask

  task automatic model_uniform_write(int group, item_t item);
    model_uniform[group][item.ureg] = item.uvalue;
    model_tag[group][item.ureg] = 1'b1;
    program_q[group].push_back(item);
  endtask

  task automatic model_run(int group, logic [63:0] word);
    logic [5:0]  op;
    logic [4:0]  rd;
    logic [4:0]  ra;
    logic [4:0]  rb;
    logic [4:0]  rc;
    logic        reads_a;
    logic        reads_b;
    logic        reads_c;
    logic        writes;
    logic        is_cmp;
    logic        is_ld;
    logic        is_st;
    logic        zext;
    logic        use_imm;
    logic [31:0] immx;
    logic [31:0] offset;
    logic        ua;
    logic        ub;
    logic        uc;
    logic        ud;
    item_t       item;

    op = word[F_OP +: 6];
    rd = word[F_RD +: 5];
    ra = word[F_RA +: 5];
    rb = word[F_RB +: 5];
    rc = word[F_RC +: 5];
    reads_a = op inside {[OP_IADD:OP_IMAX], [OP_FADD:OP_F2I], [OP_ISETLT:OP_FSETLE], OP_LD, OP_ST};
    reads_b = op inside {[OP_IADD:OP_MOV], [OP_FADD:OP_FMAX], [OP_ISETLT:OP_FSETLE], OP_ST};
    reads_c = op inside {OP_IMAD, OP_FFMA};
    writes = op inside {[OP_IADD:OP_F2I], OP_TID, OP_LD};
    is_cmp = op inside {[OP_ISETLT:OP_FSETLE]};
    is_ld = op == OP_LD;
    is_st = op == OP_ST;
    zext = op inside {[OP_AND:OP_SRA], OP_LUI};
    use_imm = (word[F_BI] && reads_b && !is_st) || op == OP_LUI;
    immx = zext ? {16'd0, word[15:0]} : {{16{word[15]}}, word[15:0]};
    offset = {{16{word[15]}}, word[15:0]};
    ua = model_tag[group][ra] && reads_a;
    ub = model_tag[group][rb] && reads_b && !use_imm;
    uc = model_tag[group][rc] && reads_c;
    ud = model_tag[group][rd] && writes;
    word[F_UA] = ua;
    word[F_UB] = ub;
    word[F_UC] = uc;
    word[F_UD] = ud;

    for (int k = 0; k < M; k++) begin
      logic [31:0] result [32];
      logic        flag   [32];
      logic        active [32];
      if (cfg_group[k] != 1'(group)) begin
        continue;
      end
      for (int t = 0; t < 32; t++) begin
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        active[t] = word[F_PE] ? (model_pred[k][word[F_PS +: 2]][t] ^ word[F_PN]) : 1'b1;
        a = ua ? model_uniform[group][ra] : model_reg[k][t][ra];
        b = use_imm ? immx : (ub ? model_uniform[group][rb] : model_reg[k][t][rb]);
        c = uc ? model_uniform[group][rc] : model_reg[k][t][rc];
        flag[t] = 1'b0;
        result[t] = '0;
        if (is_ld || is_st) begin
          if (active[t]) begin
            request_t request;
            request.addr = a + offset;
            request.data = is_st ? b : 32'd0;
            request.store = is_st;
            request.thread = 5'(t);
            request.rd = rd;
            expected[k].push_back(request);
            if (is_st) begin
              model_mem[a + offset] = b;
            end else begin
              result[t] = model_read(a + offset);
            end
          end
        end else if (op == OP_TID) begin
          result[t] = 32 * (2 * PAIR + k) + t;
        end else begin
          result[t] = alu(op, a, b, c, flag[t]);
        end
      end
      for (int t = 0; t < 32; t++) begin
        if (writes) begin
          if (active[t]) begin
            model_reg[k][t][rd] = result[t];
          end else if (ud) begin
            model_reg[k][t][rd] = model_uniform[group][rd];
          end
        end
        if (is_cmp && active[t]) begin
          model_pred[k][word[F_PD +: 2]][t] = flag[t];
        end
      end
    end
    if (writes) begin
      model_tag[group][rd] = 1'b0;
    end

    item.uniform = 1'b0;
    item.instr = word;
    item.ureg = '0;
    item.uvalue = '0;
    program_q[group].push_back(item);
  endtask

  task automatic model_list();
    while (listed.size() != 0) begin
      listed_t entry;
      entry = listed.pop_front();
      if (entry.item.uniform) begin
        model_uniform_write(entry.group, entry.item);
      end else begin
        model_run(entry.group, entry.item.instr);
      end
    end
  endtask

  task automatic op3(int group, logic [5:0] op, logic [4:0] rd, logic [4:0] ra, logic [4:0] rb);
    emit(group, encode(op, rd, ra, rb, 5'd0, 1'b0, 1'b0, 2'd0, 2'd0, 1'b0, 16'd0));
  endtask

  task automatic opi(int group, logic [5:0] op, logic [4:0] rd, logic [4:0] ra, logic [15:0] imm);
    emit(group, encode(op, rd, ra, 5'd0, 5'd0, 1'b0, 1'b0, 2'd0, 2'd0, 1'b1, imm));
  endtask

  // Registers r1 to r3 hold addresses: r1 the thread's word offset, r2 its own
  // store area and r3 its read-only load area.
  task automatic prologue(int group);
    for (int r = 0; r < 32; r++) begin
      opi(group, OP_MOV, 5'(r), 5'd0, 16'($urandom()));
    end
    emit(group, encode(OP_TID, 5'd1, 5'd0, 5'd0, 5'd0, 1'b0, 1'b0, 2'd0, 2'd0, 1'b0, 16'd0));
    opi(group, OP_SHL, 5'd1, 5'd1, 16'd2);
    opi(group, OP_LUI, 5'd2, 5'd0, 16'(BASE_STORE >> 16));
    op3(group, OP_IADD, 5'd2, 5'd2, 5'd1);
    opi(group, OP_LUI, 5'd3, 5'd0, 16'(BASE_LOAD >> 16));
    op3(group, OP_IADD, 5'd3, 5'd3, 5'd1);
  endtask

  task automatic store(int group, logic [4:0] value_reg, int slot, logic pe, logic pn, logic [1:0] ps);
    emit(group, encode(OP_ST, 5'd0, 5'd2, value_reg, 5'd0, pe, pn, ps, 2'd0, 1'b0, 16'(slot * 32'h1000)));
  endtask

  // Every register r4 to r31 and every predicate reach memory
  task automatic dump(int group);
    for (int r = 4; r < 32; r++) begin
      store(group, 5'(r), 8 + (r % 7), 1'b0, 1'b0, 2'd0);
    end
    for (int p = 0; p < 4; p++) begin
      opi(group, OP_MOV, 5'd4, 5'd0, 16'd0);
      emit(group, encode(OP_MOV, 5'd4, 5'd0, 5'd0, 5'd0, 1'b1, 1'b0, 2'(p), 2'd0, 1'b1, 16'(p + 1)));
      store(group, 5'd4, 15, 1'b0, 1'b0, 2'd0);
    end
  endtask

  task automatic random_instruction(int group, bit with_memory, bit with_uniform);
    logic [5:0]  op;
    logic [4:0]  rd;
    logic [4:0]  ra;
    logic [4:0]  rb;
    logic [4:0]  rc;
    logic        pe;
    int          pick;
    logic [5:0]  alu_ops [15];

    alu_ops = '{OP_IADD, OP_ISUB, OP_IMUL, OP_IMAD, OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SHR,
                OP_SRA, OP_IMIN, OP_IMAX, OP_MOV, OP_LUI, OP_I2F};
    rd = 5'($urandom_range(8, 31));
    ra = 5'($urandom_range(4, 31));
    rb = 5'($urandom_range(4, 31));
    rc = 5'($urandom_range(4, 31));
    pe = ($urandom_range(0, 2) == 0);
    pick = $urandom_range(0, 99);
    if (with_uniform && pick < 8) begin
      uniform_write(group, rd, $urandom());
    end else if (pick < 20) begin
      op = 6'($urandom_range(OP_ISETLT, OP_ISETLE));
      emit(group, encode(op, 5'd0, ra, rb, 5'd0, pe, 1'($urandom()), 2'($urandom()),
                         2'($urandom()), 1'($urandom_range(0, 3) == 0), 16'($urandom())));
    end else if (with_memory && pick < 30) begin
      store(group, rb, $urandom_range(0, 3), pe, 1'($urandom()), 2'($urandom()));
    end else if (with_memory && pick < 38) begin
      emit(group, encode(OP_LD, rd, 5'd2, 5'd0, 5'd0, pe, 1'($urandom()), 2'($urandom()), 2'd0, 1'b0,
                         16'($urandom_range(0, 3) * 32'h1000)));
    end else if (with_memory && pick < 44) begin
      emit(group, encode(OP_LD, rd, 5'd3, 5'd0, 5'd0, pe, 1'($urandom()), 2'($urandom()), 2'd0, 1'b0,
                         16'($urandom_range(0, 15) * 4)));
    end else if (pick < 47) begin
      emit(group, encode(OP_TID, rd, 5'd0, 5'd0, 5'd0, pe, 1'($urandom()), 2'($urandom()), 2'd0, 1'b0, 16'd0));
    end else begin
      op = alu_ops[$urandom_range(0, 14)];
      emit(group, encode(op, rd, ra, rb, rc, pe, 1'($urandom()), 2'($urandom()), 2'd0,
                         1'($urandom_range(0, 3) == 0), 16'($urandom())));
    end
  endtask

  // FRONT END AND MEMORY CONTROLS
  bit fe_enable;
  int hold_percent;
  int credit_withhold_until;
  int return_percent;
  int return_delay_max;
  int credits_owed;
  int credits_given;
  int requests_seen;
  int broadcast_count [M];
  int start_count [M];
  int last_broadcast [2];
  int start_times [M][$];
  logic [M-1:0] hold_history [int];

  function automatic bit group_idle(int group);
    for (int k = 0; k < M; k++) begin
      if (cfg_group[k] == 1'(group) && broadcast_count[k] != start_count[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit group_room(int group);
    for (int k = 0; k < M; k++) begin
      if (cfg_group[k] == 1'(group) && broadcast_count[k] - start_count[k] >= IBUF_DEPTH) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit group_has_lanes(int group);
    for (int k = 0; k < M; k++) begin
      if (cfg_group[k] == 1'(group)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    bit bc_used;
    bit ur_used;
    bc_valid <= 1'b0;
    bc_lane_en <= '0;
    bc_instr <= $urandom();
    ur_valid <= 1'b0;
    ur_group <= 1'($urandom());
    ur_reg <= 5'($urandom());
    ur_data <= $urandom();
    mq_credit <= 1'b0;
    mr_valid <= 1'b0;
    mr_tag <= 16'($urandom());
    mr_data <= {4{$urandom()}};
    bc_used = 1'b0;
    ur_used = 1'b0;

    // instruction stream of each group
    if (fe_enable && rst_n) begin
      for (int offset = 0; offset < 2; offset++) begin
        int group;
        group = (cycle + offset) % 2;
        if (!group_has_lanes(group) || program_q[group].size() == 0) begin
          continue;
        end
        if (program_q[group][0].uniform) begin
          if (!ur_used && group_idle(group)) begin
            ur_valid <= 1'b1;
            ur_group <= 1'(group);
            ur_reg <= program_q[group][0].ureg;
            ur_data <= program_q[group][0].uvalue;
            void'(program_q[group].pop_front());
            ur_used = 1'b1;
          end
        end else if (!bc_used && last_broadcast[group] != cycle - 1 && group_room(group)) begin
          bc_valid <= 1'b1;
          bc_instr <= program_q[group][0].instr;
          for (int k = 0; k < M; k++) begin
            bc_lane_en[k] <= cfg_group[k] == 1'(group);
            if (cfg_group[k] == 1'(group)) begin
              broadcast_count[k]++;
            end
          end
          void'(program_q[group].pop_front());
          last_broadcast[group] = cycle;
          bc_used = 1'b1;
        end
      end
    end

    // window holds
    for (int k = 0; k < M; k++) begin
      if ($urandom_range(0, 99) < hold_percent) begin
        trk_hold[k] <= ~trk_hold[k];
      end else if (hold_percent == 0) begin
        trk_hold[k] <= 1'b0;
      end
    end

    // request credits
    if (fe_enable && credits_owed > 0 && cycle >= credit_withhold_until) begin
      mq_credit <= 1'b1;
      credits_owed--;
      credits_given++;
    end

    // load returns, any order
    if (rst_n && returns.size() != 0 && $urandom_range(0, 99) < return_percent) begin
      int choice;
      choice = $urandom_range(0, returns.size() - 1);
      if (returns[choice].ready <= cycle) begin
        mr_valid <= 1'b1;
        mr_tag <= returns[choice].tag;
        mr_data <= returns[choice].block;
        returns.delete(choice);
      end
    end
  end

  // MONITORS
  bit outputs_known;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    hold_history[cycle] = trk_hold;

    // Control outputs are never unknown once the first reset has been seen
    if (outputs_known && ($isunknown(trk_start) || $isunknown(mq_valid))) begin
      $error("unknown control output: trk_start %b mq_valid %b (cycle %0d)", trk_start, mq_valid, cycle);
      errors++;
    end

    for (int k = 0; k < M; k++) begin
      if (rst_n && trk_start[k] === 1'b1) begin
        start_count[k]++;
        start_times[k].push_back(cycle);
        // The hold sampled two edges earlier is the one the lane saw
        if (hold_history.exists(cycle - 2) && hold_history[cycle - 2][k]) begin
          $error("lane %0d started while held (cycle %0d)", k, cycle);
          errors++;
        end
      end
    end

    if (rst_n && mq_valid === 1'b1) begin
      request_t    seen;
      request_t    want;
      logic [15:0] tag;
      int          lane;
      tag = mq_data[M_TAG +: 16];
      seen.addr = mq_data[M_ADDR +: 32];
      seen.data = mq_data[M_DATA +: 32];
      seen.store = mq_data[M_WRITE];
      seen.thread = tag[11:7];
      seen.rd = tag[6:2];
      lane = int'(tag[15:12]) - 2 * PAIR;
      requests_seen++;
      if (requests_seen > credits_given) begin
        $error("request sent without a credit (cycle %0d)", cycle);
        errors++;
      end
      if (mq_data[127:81] != '0 || tag[1:0] != seen.addr[3:2]) begin
        $error("malformed request word %h", mq_data);
        errors++;
      end
      if (lane < 0 || lane >= M) begin
        $error("request with lane %0d outside the partition", tag[15:12]);
        errors++;
      end else if (expected[lane].size() == 0) begin
        $error("lane %0d: unexpected request %p", lane, seen);
        errors++;
      end else begin
        want = expected[lane].pop_front();
        if (seen !== want) begin
          $error("lane %0d: request %p, expected %p (cycle %0d)", lane, seen, want, cycle);
          errors++;
        end
      end
      credits_owed++;
      if (seen.store) begin
        run_mem[seen.addr] = seen.data;
      end else begin
        return_t ret;
        ret.ready = cycle + $urandom_range(3, return_delay_max);
        ret.tag = tag;
        for (int w = 0; w < 4; w++) begin
          ret.block[32*w +: 32] = run_read({seen.addr[31:4], 4'd0} + 32'(4 * w));
        end
        returns.push_back(ret);
      end
    end
  end

  // COVERAGE
  // Cycles in which lane 0 meets each of its stall conditions, over all tests
  int cover_rb_full;
  int cover_rq_full;
  int cover_wb_full;
  int cover_pending;
  int cover_ibuf_full;

  always @(posedge clk) begin
    if (rst_n) begin
      cover_rb_full += int'(dut.g_lane[0].u_lane.u_lsu.rb_free == 1'b0);
      cover_rq_full += int'(dut.g_lane[0].u_lane.u_lsu.rq_space_two == 1'b0);
      cover_wb_full += int'(dut.g_lane[0].u_lane.g_bank[0].u_arbiter.space_two == 1'b0);
      cover_pending += int'(dut.g_lane[0].u_lane.u_seq.head_valid && dut.g_lane[0].u_lane.u_seq.hazard);
      cover_ibuf_full += int'(broadcast_count[0] - start_count[0] == IBUF_DEPTH);
    end
  end

  task automatic report_coverage();
    $display("COVER return_buffer_full %0d", cover_rb_full);
    $display("COVER request_queue_full %0d", cover_rq_full);
    $display("COVER write_back_space_short %0d", cover_wb_full);
    $display("COVER pending_load_wait %0d", cover_pending);
    $display("COVER instruction_buffer_full %0d", cover_ibuf_full);
    if (cover_rb_full == 0 || cover_rq_full == 0 || cover_wb_full == 0 || cover_pending == 0 ||
        cover_ibuf_full == 0) begin
      $error("a stall condition was never reached");
      errors++;
    end
  endtask

  // SEQUENCING
  task automatic clear_model();
    for (int k = 0; k < M; k++) begin
      expected[k].delete();
      start_times[k].delete();
      broadcast_count[k] = 0;
      start_count[k] = 0;
      for (int p = 0; p < 4; p++) begin
        model_pred[k][p] = '0;
      end
      for (int t = 0; t < 32; t++) begin
        for (int r = 0; r < 32; r++) begin
          model_reg[k][t][r] = 'x;
        end
      end
    end
    for (int g = 0; g < 2; g++) begin
      program_q[g].delete();
      last_broadcast[g] = -10;
      for (int r = 0; r < 32; r++) begin
        model_tag[g][r] = 1'b0;
        model_uniform[g][r] = 'x;
      end
    end
    listed.delete();
    model_mem.delete();
    run_mem.delete();
    returns.delete();
  endtask

  task automatic reset_dut(int credits);
    fe_enable = 1'b0;
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    clear_model();
    credits_owed = credits;
    credits_given = 0;
    requests_seen = 0;
    rst_n <= 1'b1;
    outputs_known = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic run_to_end(string name, int limit);
    int waited;
    model_list();
    fe_enable = 1'b1;
    waited = 0;
    while (waited < limit) begin
      bit done;
      @(negedge clk);
      waited++;
      done = program_q[0].size() == 0 && program_q[1].size() == 0 && returns.size() == 0;
      for (int k = 0; k < M; k++) begin
        done = done && expected[k].size() == 0 && broadcast_count[k] == start_count[k];
      end
      if (done) begin
        break;
      end
    end
    repeat (60) @(negedge clk);
    for (int k = 0; k < M; k++) begin
      if (expected[k].size() != 0 || broadcast_count[k] != start_count[k]) begin
        $error("%s: lane %0d left %0d requests and %0d instructions", name, k,
               expected[k].size(), broadcast_count[k] - start_count[k]);
        errors++;
      end
    end
    $display("TEST %s done in %0d cycles, errors so far %0d", name, waited, errors);
  endtask

  // TESTS
  task automatic test_basic();
    cfg_group = '0;
    hold_percent = 0;
    return_percent = 100;
    return_delay_max = 8;
    credit_withhold_until = 0;
    reset_dut(8);
    prologue(0);
    op3(0, OP_IADD, 5'd8, 5'd9, 5'd10);
    op3(0, OP_ISUB, 5'd9, 5'd9, 5'd11);
    op3(0, OP_IMUL, 5'd10, 5'd1, 5'd12);
    emit(0, encode(OP_IMAD, 5'd11, 5'd1, 5'd12, 5'd13, 1'b0, 1'b0, 2'd0, 2'd0, 1'b0, 16'd0));
    opi(0, OP_SHR, 5'd12, 5'd1, 16'd3);
    opi(0, OP_SRA, 5'd13, 5'd13, 16'd5);
    op3(0, OP_IMIN, 5'd14, 5'd13, 5'd8);
    op3(0, OP_IMAX, 5'd15, 5'd13, 5'd8);
    opi(0, OP_AND, 5'd16, 5'd1, 16'hFF80);
    opi(0, OP_XOR, 5'd17, 5'd1, 16'h8001);
    op3(0, OP_I2F, 5'd18, 5'd1, 5'd0);
    op3(0, OP_FADD, 5'd19, 5'd18, 5'd18);
    op3(0, OP_FMUL, 5'd20, 5'd19, 5'd18);
    emit(0, encode(OP_FFMA, 5'd21, 5'd18, 5'd19, 5'd20, 1'b0, 1'b0, 2'd0, 2'd0, 1'b0, 16'd0));
    op3(0, OP_F2I, 5'd22, 5'd21, 5'd0);
    opi(0, OP_ISETLT, 5'd0, 5'd1, 16'd40);
    emit(0, encode(OP_ISETEQ, 5'd0, 5'd12, 5'd12, 5'd0, 1'b1, 1'b0, 2'd0, 2'd1, 1'b0, 16'd0));
    emit(0, encode(OP_FSETLE, 5'd0, 5'd18, 5'd19, 5'd0, 1'b0, 1'b0, 2'd0, 2'd2, 1'b0, 16'd0));
    emit(0, encode(OP_IADD, 5'd23, 5'd1, 5'd8, 5'd0, 1'b1, 1'b0, 2'd0, 2'd0, 1'b0, 16'd0));
    emit(0, encode(OP_IADD, 5'd24, 5'd1, 5'd8, 5'd0, 1'b1, 1'b1, 2'd0, 2'd0, 1'b0, 16'd0));
    store(0, 5'd8, 0, 1'b0, 1'b0, 2'd0);
    emit(0, encode(OP_LD, 5'd25, 5'd2, 5'd0, 5'd0, 1'b0, 1'b0, 2'd0, 2'd0, 1'b0, 16'd0));
    emit(0, encode(OP_LD, 5'd26, 5'd3, 5'd0, 5'd0, 1'b1, 1'b0, 2'd0, 2'd0, 1'b0, 16'd8));
    op3(0, OP_IADD, 5'd27, 5'd26, 5'd25);
    uniform_write(0, 5'd28, 32'h0000_1234);
    op3(0, OP_IADD, 5'd29, 5'd28, 5'd1);
    emit(0, encode(OP_IADD, 5'd28, 5'd1, 5'd1, 5'd0, 1'b1, 1'b0, 2'd0, 2'd0, 1'b0, 16'd0));
    uniform_write(0, 5'd30, 32'h0000_0777);
    emit(0, encode(OP_LD, 5'd30, 5'd3, 5'd0, 5'd0, 1'b1, 1'b1, 2'd0, 2'd0, 1'b0, 16'd4));
    dump(0);
    run_to_end("basic", 20000);
  endtask

  task automatic test_random(int length, bit split_groups);
    cfg_group = split_groups ? M'(2'b10) : '0;
    hold_percent = 3;
    return_percent = 60;
    return_delay_max = 60;
    credit_withhold_until = 0;
    reset_dut($urandom_range(1, 6));
    for (int g = 0; g < 2; g++) begin
      if (!group_has_lanes(g)) begin
        continue;
      end
      prologue(g);
      for (int n = 0; n < length; n++) begin
        random_instruction(g, 1'b1, 1'b1);
      end
      dump(g);
    end
    run_to_end(split_groups ? "random_split" : "random", 200000);
  endtask

  task automatic test_throughput();
    int first;
    int count;
    cfg_group = '0;
    hold_percent = 0;
    return_percent = 100;
    return_delay_max = 8;
    credit_withhold_until = 0;
    reset_dut(8);
    prologue(0);
    first = listed.size();
    count = 96;
    for (int n = 0; n < count; n++) begin
      logic [5:0] ops [6];
      ops = '{OP_IADD, OP_ISUB, OP_IMUL, OP_XOR, OP_IMIN, OP_SHL};
      op3(0, ops[$urandom_range(0, 5)], 5'($urandom_range(8, 31)), 5'($urandom_range(4, 31)),
          5'($urandom_range(4, 31)));
    end
    dump(0);
    run_to_end("throughput", 50000);
    for (int k = 0; k < M; k++) begin
      int worst;
      worst = 0;
      for (int n = first + 1; n < first + count; n++) begin
        int gap;
        gap = start_times[k][n] - start_times[k][n - 1];
        if (gap != 32) begin
          $error("lane %0d: instruction %0d started %0d cycles after the one before", k, n, gap);
          errors++;
        end
        worst = (gap > worst) ? gap : worst;
      end
      $display("FIGURE lane%0d_two_source_start_spacing_max %0d", k, worst);
    end
  endtask

  // Cases of the design review: a uniform default under a predicate, load
  // write-after-write with late returns, masked three-source instructions while
  // loads return, and a dependent instruction right after the last return.
  task automatic test_corners();
    cfg_group = '0;
    hold_percent = 0;
    return_percent = 30;
    return_delay_max = 120;
    credit_withhold_until = 0;
    reset_dut(6);
    prologue(0);

    // p0 holds threads 0 to 15
    emit(0, encode(OP_TID, 5'd9, 5'd0, 5'd0, 5'd0, 1'b0, 1'b0, 2'd0, 2'd0, 1'b0, 16'd0));
    opi(0, OP_AND, 5'd9, 5'd9, 16'd31);
    emit(0, encode(OP_ISETLT, 5'd0, 5'd9, 5'd0, 5'd0, 1'b0, 1'b0, 2'd0, 2'd0, 1'b1, 16'd16));
    emit(0, encode(OP_ISETEQ, 5'd0, 5'd9, 5'd0, 5'd0, 1'b0, 1'b0, 2'd0, 2'd1, 1'b1, 16'd7));

    // uniform default overridden under a predicate, then read by every thread
    uniform_write(0, 5'd5, 32'd7);
    emit(0, encode(OP_IMUL, 5'd5, 5'd10, 5'd11, 5'd0, 1'b1, 1'b0, 2'd0, 2'd0, 1'b0, 16'd0));
    op3(0, OP_IADD, 5'd12, 5'd5, 5'd5);

    // read x, uniform write x, read x
    uniform_write(0, 5'd7, 32'd100);
    op3(0, OP_IMUL, 5'd13, 5'd13, 5'd7);
    uniform_write(0, 5'd7, 32'd101);
    op3(0, OP_IADD, 5'd13, 5'd13, 5'd7);

    // load write-after-write: the later instruction's value must stay
    for (int n = 0; n < 4; n++) begin
      emit(0, encode(OP_LD, 5'(14 + n), 5'd3, 5'd0, 5'd0, 1'b0, 1'b0, 2'd0, 2'd0, 1'b0, 16'(4 * n)));
    end
    emit(0, encode(OP_IADD, 5'd14, 5'd10, 5'd11, 5'd0, 1'b1, 1'b1, 2'd0, 2'd0, 1'b0, 16'd0));
    emit(0, encode(OP_LD, 5'd15, 5'd3, 5'd0, 5'd0, 1'b1, 1'b0, 2'd1, 2'd0, 1'b0, 16'd32));

    // masked three-source instructions while the loads return
    for (int n = 0; n < 6; n++) begin
      emit(0, encode(OP_IMAD, 5'(20 + n), 5'(26 + n % 3), 5'd10, 5'(21 + n), 1'b1, 1'(n % 2), 2'(n % 2),
                     2'd0, 1'b0, 16'd0));
    end

    // a load to a uniform register under a predicate, then a dependent read
    uniform_write(0, 5'd18, 32'hCAFE_0001);
    emit(0, encode(OP_LD, 5'd18, 5'd3, 5'd0, 5'd0, 1'b1, 1'b0, 2'd1, 2'd0, 1'b0, 16'd60));
    op3(0, OP_XOR, 5'd19, 5'd18, 5'd17);
    uniform_write(0, 5'd16, 32'hCAFE_0002);
    emit(0, encode(OP_LD, 5'd16, 5'd3, 5'd0, 5'd0, 1'b1, 1'b1, 2'd0, 2'd0, 1'b0, 16'd44));
    op3(0, OP_ISUB, 5'd17, 5'd16, 5'd18);

    // every thread masked, with and without a uniform destination
    emit(0, encode(OP_IADD, 5'd21, 5'd10, 5'd11, 5'd0, 1'b1, 1'b0, 2'd3, 2'd0, 1'b0, 16'd0));
    uniform_write(0, 5'd22, 32'h0BAD_F00D);
    emit(0, encode(OP_LD, 5'd22, 5'd3, 5'd0, 5'd0, 1'b1, 1'b0, 2'd3, 2'd0, 1'b0, 16'd0));
    emit(0, encode(OP_IADD, 5'd23, 5'd10, 5'd22, 5'd0, 1'b1, 1'b0, 2'd3, 2'd0, 1'b0, 16'd0));
    dump(0);
    run_to_end("corners", 100000);
  endtask

  task automatic test_store_stall();
    cfg_group = '0;
    hold_percent = 0;
    return_percent = 100;
    return_delay_max = 8;
    reset_dut(2);
    credit_withhold_until = cycle + 1500;
    prologue(0);
    for (int n = 0; n < 6; n++) begin
      store(0, 5'($urandom_range(4, 31)), n % 4, 1'b0, 1'b0, 2'd0);
      emit(0, encode(OP_LD, 5'($urandom_range(8, 31)), 5'd3, 5'd0, 5'd0, 1'b0, 1'b0, 2'd0, 2'd0, 1'b0,
                     16'(4 * n)));
    end
    dump(0);
    run_to_end("store_stall", 50000);
  endtask

  task automatic test_reset_mid_traffic();
    cfg_group = M'(2'b10);
    hold_percent = 2;
    return_percent = 50;
    return_delay_max = 40;
    credit_withhold_until = 0;
    reset_dut(4);
    for (int g = 0; g < 2; g++) begin
      if (group_has_lanes(g)) begin
        prologue(g);
        for (int n = 0; n < 60; n++) begin
          random_instruction(g, 1'b1, 1'b1);
        end
      end
    end
    model_list();
    fe_enable = 1'b1;
    repeat (1500) @(negedge clk);
    $display("TEST reset_mid_traffic: reset with %0d broadcasts outstanding", broadcast_count[0] - start_count[0]);
    test_basic();
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cfg_pair = PAIR;
    cfg_group = '0;
    trk_hold = '0;
    fe_enable = 1'b0;
    hold_percent = 0;
    return_percent = 100;
    return_delay_max = 8;
    credit_withhold_until = 0;
    credits_owed = 0;
    outputs_known = 1'b0;

    test_basic();
    test_throughput();
    test_corners();
    test_random(120, 1'b0);
    test_random(120, 1'b1);
    test_store_stall();
    test_reset_mid_traffic();
    report_coverage();

    if (errors == 0) begin
      $display("PASS tb_lane_pair");
    end else begin
      $error("FAIL tb_lane_pair: %0d errors", errors);
    end
    $finish;
  end

endmodule
