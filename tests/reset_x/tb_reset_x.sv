// Four-state bench that checks the block's control outputs after reset.
`timescale 1ps/1ps

module tb_reset_x;

  // TIMING
  localparam int CLK_HALF = 455;
  localparam int REG_CLK_HALF = 2500;
  localparam int RESET_CYCLES = 64;             // clk cycles with rst_n low, also 11 reg_clk cycles
  localparam int SETTLE_CYCLES = 8;             // reset pipeline depth and the reset flops, with margin
  localparam int CHECK_CYCLES = 400;            // clk cycles checked after the release
  localparam int CREDIT_CYCLES = 48;            // request credits granted after the release
  localparam int CORE_FIRST_GAP = 20;           // reg_clk cycles from rst_n high to reg_rst_n low
  localparam int RESET_STAGES = 4;              // rst_n pin to the core's flops
  localparam int REG_RESET_STAGES = 2;          // reg_rst_n pin to the register side's flops

  // OPERATIONS
  localparam logic [5:0] OP_BLOCK = 6'h01;
  localparam logic [5:0] OP_SHL = 6'h09;
  localparam logic [5:0] OP_TID = 6'h20;
  localparam logic [5:0] OP_ST = 6'h22;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #CLK_HALF clk = !clk;

  // reg_clk starts a quarter period late so that its edges never meet clk's.
  initial begin
    #(REG_CLK_HALF / 2);
    forever #REG_CLK_HALF reg_clk = !reg_clk;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [63:0]  in_instr = '0;
  logic         in_group = 1'b0;
  logic         mem_req_valid;
  logic [127:0] mem_req_data;
  logic         mem_req_credit = 1'b0;
  logic         mem_rsp_valid = 1'b0;
  logic [127:0] mem_rsp_data = '0;
  logic [15:0]  mem_rsp_tag = '0;
  logic         mem_rsp_credit;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [72:0]  scan_in = '0;
  logic [72:0]  scan_out;

  atacamite_tiu dut (.*);

  // PARTITION CONTROL OUTPUTS
  logic [15:0] pair_start;
  logic [7:0]  pair_request;

  assign pair_start = {dut.u_pair7.trk_start, dut.u_pair6.trk_start, dut.u_pair5.trk_start, dut.u_pair4.trk_start,
                       dut.u_pair3.trk_start, dut.u_pair2.trk_start, dut.u_pair1.trk_start, dut.u_pair0.trk_start};
  assign pair_request = {dut.u_pair7.mq_valid, dut.u_pair6.mq_valid, dut.u_pair5.mq_valid, dut.u_pair4.mq_valid,
                         dut.u_pair3.mq_valid, dut.u_pair2.mq_valid, dut.u_pair1.mq_valid, dut.u_pair0.mq_valid};

  // PARTITION CONTROL INPUTS
  logic [7:0]  pair_broadcast;
  logic [15:0] pair_lane_en;
  logic [15:0] pair_group;
  logic [15:0] pair_hold;
  logic [7:0]  pair_credit;
  logic [7:0]  pair_return;
  logic [7:0]  pair_uniform;
  logic [63:0] pair4_instr;

  assign pair_broadcast = {dut.u_pair7.bc_valid, dut.u_pair6.bc_valid, dut.u_pair5.bc_valid, dut.u_pair4.bc_valid,
                           dut.u_pair3.bc_valid, dut.u_pair2.bc_valid, dut.u_pair1.bc_valid, dut.u_pair0.bc_valid};
  assign pair_lane_en = {dut.u_pair7.bc_lane_en, dut.u_pair6.bc_lane_en, dut.u_pair5.bc_lane_en, dut.u_pair4.bc_lane_en,
                         dut.u_pair3.bc_lane_en, dut.u_pair2.bc_lane_en, dut.u_pair1.bc_lane_en, dut.u_pair0.bc_lane_en};
  assign pair_group = {dut.u_pair7.cfg_group, dut.u_pair6.cfg_group, dut.u_pair5.cfg_group, dut.u_pair4.cfg_group,
                       dut.u_pair3.cfg_group, dut.u_pair2.cfg_group, dut.u_pair1.cfg_group, dut.u_pair0.cfg_group};
  assign pair_hold = {dut.u_pair7.trk_hold, dut.u_pair6.trk_hold, dut.u_pair5.trk_hold, dut.u_pair4.trk_hold,
                      dut.u_pair3.trk_hold, dut.u_pair2.trk_hold, dut.u_pair1.trk_hold, dut.u_pair0.trk_hold};
  assign pair_credit = {dut.u_pair7.mq_credit, dut.u_pair6.mq_credit, dut.u_pair5.mq_credit, dut.u_pair4.mq_credit,
                        dut.u_pair3.mq_credit, dut.u_pair2.mq_credit, dut.u_pair1.mq_credit, dut.u_pair0.mq_credit};
  assign pair_return = {dut.u_pair7.mr_valid, dut.u_pair6.mr_valid, dut.u_pair5.mr_valid, dut.u_pair4.mr_valid,
                        dut.u_pair3.mr_valid, dut.u_pair2.mr_valid, dut.u_pair1.mr_valid, dut.u_pair0.mr_valid};
  assign pair_uniform = {dut.u_pair7.ur_valid, dut.u_pair6.ur_valid, dut.u_pair5.ur_valid, dut.u_pair4.ur_valid,
                         dut.u_pair3.ur_valid, dut.u_pair2.ur_valid, dut.u_pair1.ur_valid, dut.u_pair0.ur_valid};
  assign pair4_instr = dut.u_pair4.bc_instr;

  // CHECKS
  // Outputs are sampled just before each rising edge, where a registered
  // output has settled for the whole cycle.
  bit core_checked = 1'b0;
  bit reg_checked = 1'b0;
  int unknown_count = 0;
  int core_samples = 0;
  int reg_samples = 0;
  int starts_seen = 0;
  int requests_seen = 0;
  int broadcasts_seen = 0;
  int broadcast_errors = 0;
  logic [31:0] identity = 'x;

  task automatic report_unknown(input string name, input logic [15:0] value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("UNKNOWN %s = %b at %0t ps", name, value, $time);
    end
  endtask

  always @(negedge clk) begin
    #(CLK_HALF - 20);
    if (core_checked) begin
      core_samples++;
      if ($isunknown(in_ready)) report_unknown("in_ready", 16'(in_ready));
      if ($isunknown(mem_req_valid)) report_unknown("mem_req_valid", 16'(mem_req_valid));
      if ($isunknown(mem_rsp_credit)) report_unknown("mem_rsp_credit", 16'(mem_rsp_credit));
      if ($isunknown(pair_start)) report_unknown("trk_start", pair_start);
      if ($isunknown(pair_request)) report_unknown("mq_valid", 16'(pair_request));
      if ($isunknown(pair_broadcast)) report_unknown("bc_valid", 16'(pair_broadcast));
      if ($isunknown(pair_lane_en)) report_unknown("bc_lane_en", pair_lane_en);
      if ($isunknown(pair_group)) report_unknown("cfg_group", pair_group);
      if ($isunknown(pair_hold)) report_unknown("trk_hold", pair_hold);
      if ($isunknown(pair_credit)) report_unknown("mq_credit", 16'(pair_credit));
      if ($isunknown(pair_return)) report_unknown("mr_valid", 16'(pair_return));
      if ($isunknown(pair_uniform)) report_unknown("ur_valid", 16'(pair_uniform));
      if (!$isunknown(pair_start)) starts_seen += $countones(pair_start);
      if (!$isunknown(pair_request)) requests_seen += $countones(pair_request);
      if (pair_broadcast === 8'hFF) begin
        check_broadcast();
      end else if (pair_broadcast !== 8'h00) begin
        broadcast_errors++;
        $display("BROADCAST at %0t ps: bc_valid %b, not the same at every partition", $time, pair_broadcast);
      end
    end
  end

  // The first two lane instructions after the release are TID of group 1 and
  // then of group 0. Under the reset map, group 1 is lanes 8 to 15, which are
  // both lanes of partitions 4 to 7.
  task automatic check_broadcast();
    logic [15:0] lanes;
    logic [4:0]  rd;
    broadcasts_seen++;
    if (broadcasts_seen > 2) return;
    lanes = (broadcasts_seen == 1) ? 16'hFF00 : 16'h00FF;
    rd = (broadcasts_seen == 1) ? 5'd3 : 5'd1;
    if (pair_lane_en !== lanes || pair_group !== 16'hFF00 || pair4_instr[63:58] !== OP_TID
        || pair4_instr[57:53] !== rd) begin
      broadcast_errors++;
      $display("BROADCAST %0d at %0t ps: bc_lane_en %b, cfg_group %b, bc_instr %h", broadcasts_seen, $time,
               pair_lane_en, pair_group, pair4_instr);
    end
  endtask

  always @(negedge reg_clk) begin
    #(REG_CLK_HALF - 20);
    if (reg_checked) begin
      reg_samples++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack", 16'(reg_ack));
    end
  end

  // STIMULUS
  function automatic logic [63:0] instruction(input logic [5:0] op, input logic [4:0] rd, input logic [4:0] ra,
                                              input logic [4:0] rb, input logic [15:0] immediate = '0);
    logic [63:0] word = '0;
    word[63:58] = op;
    word[57:53] = rd;
    word[52:48] = ra;
    word[47:43] = rb;
    word[27] = (immediate != '0);
    word[15:0] = immediate;
    return word;
  endfunction

  task automatic offer(input logic [63:0] word, input logic group);
    in_valid <= 1'b1;
    in_instr <= word;
    in_group <= group;
    do @(posedge clk); while (!in_ready);
    in_valid <= 1'b0;
    in_instr <= '0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    value = 'x;
    @(posedge reg_clk);
    reg_addr <= address;
    reg_write <= 1'b0;
    reg_req <= 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
        @(posedge reg_clk);
        value = reg_rdata;
        reg_req <= 1'b0;
        wait (reg_ack === 1'b0);
      end
      begin
        repeat (200) @(posedge reg_clk);
      end
    join_any
    disable fork;
    reg_req <= 1'b0;
  endtask

  // The identity, then the registers that a stray access could write, each
  // known and at its reset value. Instructions run meanwhile, so only the
  // write-one-to-clear bits of STATUS are compared.
  localparam int REGISTER_COUNT = 4;
  localparam logic [7:0] REGISTER_ADDRESSES [REGISTER_COUNT] = '{8'h02, 8'h03, 8'h04, 8'h08};
  localparam logic [31:0] REGISTER_MASKS [REGISTER_COUNT] = '{32'h7F, 32'hFFFF, 32'h300, 32'hFFFF_FFFF};
  localparam logic [31:0] REGISTER_RESETS [REGISTER_COUNT] = '{32'd16, 32'hFF00, 32'h0, 32'h0};
  int register_errors = 0;

  task automatic read_registers();
    logic [31:0] value;
    read_register(8'h00, identity);
    for (int r = 0; r < REGISTER_COUNT; r++) begin
      read_register(REGISTER_ADDRESSES[r], value);
      if ((value & REGISTER_MASKS[r]) !== REGISTER_RESETS[r]) begin
        register_errors++;
        $display("REGISTER %h reads %h after reset, not %h (mask %h)", REGISTER_ADDRESSES[r], value,
                 REGISTER_RESETS[r], REGISTER_MASKS[r]);
      end
    end
  endtask

  // RESETS
  // By default both resets are low from time zero. +resets=core_first samples
  // rst_n low at one clk edge and, 20 reg_clk cycles after it rises, reg_rst_n
  // low at one reg_clk edge. +resets=together holds both low for one reg_clk
  // cycle. In both, the pins are high from time zero, and each domain is
  // checked from its own reset on.
  string resets = "";

  task automatic apply_resets();
    if (resets == "core_first") begin
      repeat (SETTLE_CYCLES) @(posedge clk);
      rst_n <= 1'b0;
      @(posedge clk);
      rst_n <= 1'b1;
      repeat (RESET_STAGES + 1) @(posedge clk);
      core_checked = 1'b1;
      repeat (CORE_FIRST_GAP) @(posedge reg_clk);
      reg_rst_n <= 1'b0;
      @(posedge reg_clk);
      reg_rst_n <= 1'b1;
      repeat (REG_RESET_STAGES + 1) @(posedge reg_clk);
      reg_checked = 1'b1;
    end else if (resets == "together") begin
      repeat (SETTLE_CYCLES) @(posedge clk);
      @(posedge reg_clk);
      rst_n <= 1'b0;
      reg_rst_n <= 1'b0;
      @(posedge reg_clk);
      rst_n <= 1'b1;
      reg_rst_n <= 1'b1;
      repeat (REG_RESET_STAGES + 1) @(posedge reg_clk);
      core_checked = 1'b1;
      reg_checked = 1'b1;
    end else begin
      repeat (SETTLE_CYCLES) @(posedge clk);
      core_checked = 1'b1;
      repeat (2) @(posedge reg_clk);
      reg_checked = 1'b1;
      repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
      @(posedge reg_clk);
      reg_rst_n <= 1'b1;
      @(posedge clk);
      rst_n <= 1'b1;
    end
  endtask

  initial begin
    // Every input driven from time zero
    void'($value$plusargs("resets=%s", resets));
    if (resets != "" && resets != "core_first" && resets != "together") begin
      $error("RESET_X FAIL: no reset sequence %s", resets);
      $finish;
    end
    if (resets != "") begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end
    apply_resets();

    // A little traffic on every port, so that the lanes start instructions and
    // send requests. A lane instruction of group 1 meets the first in_ready,
    // then both groups open a block and store each thread's index at four
    // times the index.
    fork
      begin
        offer(instruction(OP_TID, 5'd3, 5'd0, 5'd0), 1'b1);
        for (int group = 0; group < 2; group++) begin
          offer(instruction(OP_BLOCK, 5'd0, 5'd0, 5'd0), group);
          offer(instruction(OP_TID, 5'd1, 5'd0, 5'd0), group);
          offer(instruction(OP_SHL, 5'd2, 5'd1, 5'd0, 16'd2), group);
          offer(instruction(OP_ST, 5'd0, 5'd2, 5'd1), group);
        end
      end
      begin
        repeat (20) @(posedge clk);
        mem_req_credit <= 1'b1;
        repeat (CREDIT_CYCLES) @(posedge clk);
        mem_req_credit <= 1'b0;
      end
      begin
        read_registers();
      end
      begin
        repeat (CHECK_CYCLES) @(posedge clk);
      end
    join

    $display("RESET_X resets %s; samples %0d clk, %0d reg_clk; lane starts seen %0d, requests seen %0d, broadcasts seen %0d, ID read %h",
             (resets == "") ? "from time zero" : resets, core_samples, reg_samples, starts_seen, requests_seen,
             broadcasts_seen, identity);
    if (unknown_count > 0) begin
      $error("RESET_X FAIL: %0d unknown control outputs", unknown_count);
    end else if (broadcasts_seen < 2 || broadcast_errors > 0) begin
      $error("RESET_X FAIL: %0d of the first two broadcasts wrong, %0d seen", broadcast_errors, broadcasts_seen);
    end else if (identity !== 32'h5449_0001 || register_errors > 0) begin
      $error("RESET_X FAIL: ID read %h, %0d registers not at their reset value", identity, register_errors);
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

  // A design that never takes an instruction must still end the run.
  initial begin
    #((RESET_CYCLES + 4 * CHECK_CYCLES) * 2 * CLK_HALF);
    $error("RESET_X FAIL: timed out, in_ready %b", in_ready);
    $finish;
  end

endmodule
