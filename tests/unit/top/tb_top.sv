// Self-checking unit bench of the top level with behavioural partitions and memory.
module tb_top;

  import tiu_pkg::*;
  import tb_top_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #455 clk = !clk;
  always #2500 reg_clk = !reg_clk;

  // DUT
  logic         in_valid;
  logic         in_ready;
  logic [63:0]  in_instr;
  logic         in_group;
  logic         mem_req_valid;
  logic [127:0] mem_req_data;
  logic         mem_req_credit;
  logic         mem_rsp_valid;
  logic [127:0] mem_rsp_data;
  logic [15:0]  mem_rsp_tag;
  logic         mem_rsp_credit;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [72:0]  scan_in;
  logic [72:0]  scan_out;

  atacamite_tiu dut (.*);

  assign scan_en = 1'b0;
  assign scan_in = '0;

  localparam logic [15:0] BUILT = (LANES_PER_PAIR == 2) ? 16'hFFFF : 16'h5555;

  longint cycle;

  always @(posedge clk) begin
    cycle++;
  end

  // CORE RESET STATE
  // The core is in reset at an edge when rst_n was sampled low four edges before.
  logic [RESET_STAGES:0] rst_history = '0;
  logic                  core_active;

  always @(posedge clk) begin
    rst_history <= {rst_history[RESET_STAGES-1:0], rst_n};
  end

  assign core_active = rst_history[RESET_STAGES-1];

  // REFERENCE STEERING
  logic [31:0] ref_tag [2];
  logic [31:0] ref_value [2][32];

  function automatic logic known(input logic [5:0] op);
    return ((op >= 6'h01) && (op <= 6'h16)) || ((op >= 6'h18) && (op <= 6'h1D)) || ((op >= 6'h20) && (op <= 6'h22));
  endfunction

  function automatic logic [31:0] compute(input logic [5:0] op, input logic [31:0] a, input logic [31:0] b,
                                          input logic [31:0] c, input logic [15:0] imm);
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
      OP_SRA: return 32'($signed(a) >>> b[4:0]);
      OP_IMIN: return ($signed(a) < $signed(b)) ? a : b;
      OP_IMAX: return ($signed(a) > $signed(b)) ? a : b;
      OP_MOV: return b;
      OP_LUI: return {imm, 16'd0};
      default: return 32'hxxxx_xxxx;
    endcase
  endfunction

  // Follows the steering rules of the specification in intake order.
  function automatic void reference(input logic [63:0] instr, input logic group);
    logic [5:0]  op;
    logic        bi;
    logic        class_a;
    logic        read_a;
    logic        read_b;
    logic        read_c;
    logic        writes;
    logic [4:0]  rd;
    logic [4:0]  ra;
    logic [4:0]  rb;
    logic [4:0]  rc;
    logic [31:0] b_value;
    lane_expect_t lane;
    op = instr[63:58];
    bi = instr[27];
    rd = instr[57:53];
    ra = instr[52:48];
    rb = instr[47:43];
    rc = instr[42:38];
    if (!known(op)) return;
    if (op == OP_BLOCK) begin
      ref_tag[group] = '0;
      return;
    end
    class_a = (op >= 6'h02) && (op <= 6'h16);
    read_a = (op != OP_MOV) && (op != OP_LUI) && (op != OP_TID);
    read_b = ((op >= 6'h02) && (op <= 6'h0E) && !bi) || ((op >= 6'h10) && (op <= 6'h14) && !bi) ||
             ((op >= 6'h18) && (op <= 6'h1D) && !bi) || (op == OP_ST);
    read_b = read_b && (op != OP_LUI);
    read_c = (op == OP_IMAD) || (op == OP_FFMA);
    writes = class_a || (op == OP_TID) || (op == OP_LD);
    if (class_a && !instr[37] && (!read_a || ref_tag[group][ra]) && (!read_b || ref_tag[group][rb]) &&
        (!read_c || ref_tag[group][rc])) begin
      uniform_expect_t u;
      case (op)
        OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SHR, OP_SRA, OP_LUI: b_value = {16'd0, instr[15:0]};
        default: b_value = {{16{instr[15]}}, instr[15:0]};
      endcase
      if (!bi) b_value = ref_value[group][rb];
      u.group = group;
      u.rd = rd;
      u.value = compute(op, ref_value[group][ra], b_value, ref_value[group][rc], instr[15:0]);
      ur_expect.push_back(u);
      ref_value[group][rd] = u.value;
      ref_tag[group][rd] = 1'b1;
      return;
    end
    lane.instr = instr;
    lane.instr[31:28] = {read_a & ref_tag[group][ra], read_b & ref_tag[group][rb], read_c & ref_tag[group][rc],
                         writes & ref_tag[group][rd]};
    lane.group = group;
    lane.value[0] = ref_value[group][ra];
    lane.value[1] = ref_value[group][rb];
    lane.value[2] = ref_value[group][rc];
    lane.value[3] = ref_value[group][rd];
    bc_expect.push_back(lane);
    if (group == 1'b0) begin
      lane_expect_0.push_back(lane);
    end else begin
      lane_expect_1.push_back(lane);
    end
    if (writes) ref_tag[group][rd] = 1'b0;
  endfunction

  // INSTRUCTION WORDS
  function automatic logic [63:0] word(input logic [5:0] op, input int rd, input int ra, input int rb, input int rc,
                                       input logic [15:0] imm, input logic bi, input logic pe = 1'b0,
                                       input int ps = 0, input logic pn = 1'b0, input int pd = 0);
    logic [63:0] w;
    w = '0;
    w[63:58] = op;
    w[57:53] = 5'(rd);
    w[52:48] = 5'(ra);
    w[47:43] = 5'(rb);
    w[42:38] = 5'(rc);
    w[37] = pe;
    w[36] = pn;
    w[35:34] = 2'(ps);
    w[33:32] = 2'(pd);
    w[27] = bi;
    w[15:0] = imm;
    return w;
  endfunction

  // INTAKE DRIVER
  logic [64:0] intake_q [$];
  int          stall_rate;                    // percent of cycles with in_valid low
  int          offered;

  task automatic send(input logic [63:0] instr, input logic group);
    // Bits 31 to 28 are ignored at intake, so the bench fills them with noise
    logic [63:0] noisy;
    noisy = instr;
    noisy[31:28] = 4'($urandom);
    reference(instr, group);
    intake_q.push_back({group, noisy});
  endtask

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      void'(intake_q.pop_front());
      offered++;
    end
    if ((intake_q.size() > 0) && ($urandom_range(99) >= stall_rate)) begin
      in_valid <= 1'b1;
      {in_group, in_instr} <= intake_q[0];
    end else begin
      in_valid <= 1'b0;
      in_instr <= 64'($urandom);
    end
  end

  // in_ready must be low in the cycle after a reset edge, once the first reset has reached the flops
  always @(posedge clk) begin
    if ((cycle > 2 * RESET_STAGES) && !rst_history[RESET_STAGES] && in_ready) begin
      fail("in_ready is high while the core is in reset");
    end
  end

  // BROADCAST AND UNIFORM RESULT MONITORS
  always @(posedge clk) begin
    if (core_active && dut.bc_valid) begin
      checks++;
      if (bc_expect.size() == 0) begin
        fail($sformatf("unexpected broadcast %h", dut.bc_instr));
      end else begin
        lane_expect_t expected;
        logic [15:0]  lanes;
        expected = bc_expect.pop_front();
        lanes = BUILT & (expected.group ? lane_map : ~lane_map);
        if (dut.bc_instr !== expected.instr) begin
          fail($sformatf("broadcast %h, expected %h", dut.bc_instr, expected.instr));
        end
        if (dut.bc_lane_en !== lanes) begin
          fail($sformatf("broadcast lanes %h, expected %h", dut.bc_lane_en, lanes));
        end
      end
    end
    if (core_active && dut.ur_valid) begin
      checks++;
      if (ur_expect.size() == 0) begin
        fail($sformatf("unexpected uniform result r%0d = %h", dut.ur_reg, dut.ur_data));
      end else begin
        uniform_expect_t expected;
        expected = ur_expect.pop_front();
        // A value the bench cannot compute (floating point) is not compared
        if (({dut.ur_group, dut.ur_reg} !== {expected.group, expected.rd}) ||
            (!$isunknown(expected.value) && (dut.ur_data !== expected.value))) begin
          fail($sformatf("uniform result g%0d r%0d = %h, expected g%0d r%0d = %h", dut.ur_group, dut.ur_reg,
                         dut.ur_data, expected.group, expected.rd, expected.value));
        end
      end
    end
  end

  // MEMORY MODEL
  typedef struct {
    logic [15:0] tag;
    logic [31:0] address;
    longint      due;
  } pending_t;

  pending_t pending [$];
  int       held_credits;                     // request credits the block holds
  int       return_credits;                   // return credits the memory holds
  int       returns_in_flight;
  int       credit_rate = 100;
  int       return_delay = 20;
  int       port_requests [NUM_PAIRS];
  int       port_total;

  task automatic memory_reset();
    pending.delete();
    held_credits = 0;
    return_credits = 0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      sent_req[p].delete();
    end
  endtask

  always @(posedge clk) begin
    mem_req_credit <= 1'b0;
    mem_rsp_valid <= 1'b0;
    mem_rsp_tag <= 16'($urandom);
    mem_rsp_data <= {4{$urandom}};
    if (!core_active) begin
      memory_reset();
    end else begin
      if (mem_req_valid) begin
        logic [80:0] word;
        int          pair;
        checks++;
        port_total++;
        word = mem_req_data[80:0];
        pair = int'(word[80:78]);
        port_requests[pair]++;
        if (held_credits == 0) fail("memory request without a credit");
        held_credits--;
        if (mem_req_data[127:81] != '0) fail("request word bits 127:81 are not zero");
        if (sent_req[pair].size() == 0) begin
          fail($sformatf("request %h from pair %0d was never sent", word, pair));
        end else if (sent_req[pair][0] !== word) begin
          fail($sformatf("request %h from pair %0d, expected %h", word, pair, sent_req[pair][0]));
          void'(sent_req[pair].pop_front());
        end else begin
          void'(sent_req[pair].pop_front());
        end
        if (!word[64]) begin
          pending_t p;
          p.tag = word[80:65];
          p.address = word[31:0];
          p.due = cycle + $urandom_range(return_delay);
          pending.push_back(p);
        end
      end
      if (mem_rsp_credit) begin
        return_credits++;
        if (return_credits + returns_in_flight > RSP_CREDITS) fail("more than eight return credits granted");
      end
      // Credits granted now are sampled at the next edge, which must be out of reset as well.
      if (rst_history[RESET_STAGES-2] && (held_credits < REQ_CREDITS_MAX) && ($urandom_range(99) < credit_rate)) begin
        mem_req_credit <= 1'b1;
        held_credits++;
      end
      if ((return_credits > 0) && (pending.size() > 0) && rst_history[RESET_STAGES-2]) begin
        int pick;
        pick = $urandom_range(pending.size() - 1);
        if (pending[pick].due <= cycle) begin
          logic [31:0] block;
          block = pending[pick].address & 32'hFFFF_FFF0;
          mem_rsp_valid <= 1'b1;
          mem_rsp_tag <= pending[pick].tag;
          for (int w = 0; w < 4; w++) begin
            mem_rsp_data[32*w +: 32] <= memory_word(block + 32'(4 * w));
          end
          pending.delete(pick);
          return_credits--;
        end
      end
    end
  end

  // REGISTER PORT
  int reg_timeout;

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && (waited < 400));
    if (!reg_ack) fail($sformatf("register access to %h was not acknowledged", address));
    value = reg_rdata;
    reg_req <= 1'b0;
    reg_write <= 1'($urandom);
    reg_addr <= 8'($urandom);
    reg_wdata <= $urandom;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && (waited < 400));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, value);
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    checks++;
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  // PHASE CONTROL
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit lanes_done();
    for (int l = 0; l < NUM_LANES; l++) begin
      if ((l % 2) < LANES_PER_PAIR) begin
        if (lane_started[l] != lane_count(lane_map[l])) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(input string name, input int limit = 200000);
    int waited;
    waited = 0;
    while (((intake_q.size() > 0) || (bc_expect.size() > 0) || (ur_expect.size() > 0) || !lanes_done()) &&
           (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (waited >= limit) begin
      fail($sformatf("%s: did not drain (intake %0d, broadcasts %0d, uniform %0d)", name, intake_q.size(),
                     bc_expect.size(), ur_expect.size()));
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      if (((l % 2) < LANES_PER_PAIR) && (lane_started[l] != lane_count(lane_map[l]))) begin
        fail($sformatf("%s: lane %0d started %0d of %0d", name, l, lane_started[l], lane_count(lane_map[l])));
      end
    end
    $display("%s: done at cycle %0d, %0d checks, %0d errors", name, cycle, checks, errors);
  endtask

  // Restarts expectations where positions restart: after a map write or a core reset.
  task automatic restart_expectations();
    bc_expect.delete();
    ur_expect.delete();
    lane_expect_0.delete();
    lane_expect_1.delete();
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_started[l] = 0;
    end
    ref_tag[0] = '0;
    ref_tag[1] = '0;
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  `include "tb_top_tests.svh"

endmodule
