  // TESTS

  logic [31:0] value;

  task automatic program_uniform_throughput(input logic group, input int count);
    for (int r = 1; r <= 8; r++) begin
      send(word(OP_LUI, r, 0, 0, 0, 16'(r * 3 + 1), 1'b0), group);
    end
    for (int i = 0; i < count; i++) begin
      send(word(OP_IADD, 10 + (i % 16), 1 + (i % 8), 1 + ((i + 3) % 8), 0, 16'd0, 1'b0), group);
    end
  endtask

  // Read x in the lanes, write x on the scalar path, read x again (finding 1).
  task automatic program_read_write_read(input logic group, input int rounds);
    send(word(OP_LUI, 7, 0, 0, 0, 16'h0100, 1'b0), group);
    send(word(OP_TID, 1, 0, 0, 0, 16'd0, 1'b0), group);
    for (int i = 0; i < rounds; i++) begin
      send(word(OP_IMUL, 1, 1, 7, 0, 16'd0, 1'b0), group);
      send(word(OP_IADD, 7, 7, 0, 0, 16'd1, 1'b1), group);
      send(word(OP_IADD, 1, 1, 7, 0, 16'd0, 1'b0), group);
    end
  endtask

  task automatic program_random(input int count, input bit with_block);
    for (int i = 0; i < count; i++) begin
      logic        group;
      int          kind;
      logic [5:0]  op;
      int          rd;
      int          ra;
      int          rb;
      int          rc;
      logic        bi;
      logic        pe;
      group = 1'($urandom);
      kind = $urandom_range(99);
      rd = $urandom_range(11);
      ra = $urandom_range(11);
      rb = $urandom_range(11);
      rc = $urandom_range(11);
      bi = $urandom_range(3) == 0;
      pe = $urandom_range(5) == 0;
      if (kind < 12) begin
        send(word(OP_LUI, rd, 0, 0, 0, 16'($urandom), 1'b0), group);
      end else if (kind < 20) begin
        send(word(OP_MOV, rd, 0, rb, 0, 16'($urandom), bi, pe), group);
      end else if (kind < 55) begin
        op = 6'($urandom_range(int'(OP_IADD), int'(OP_IMAX)));
        send(word(op, rd, ra, rb, rc, 16'($urandom), (op == OP_IMAD) ? 1'b0 : bi, pe), group);
      end else if (kind < 62) begin
        send(word(OP_TID, rd, 0, 0, 0, 16'd0, 1'b0), group);
      end else if (kind < 68) begin
        send(word(6'($urandom_range(int'(OP_ISETLT), int'(OP_FSETLE))), 0, ra, rb, 0, 16'd0, bi, pe, 0, 1'b0,
                  $urandom_range(3)), group);
      end else if (kind < 74) begin
        send(word(OP_LD, rd, ra, 0, 0, 16'($urandom), 1'b0, pe), group);
      end else if (kind < 78) begin
        send(word(OP_ST, 0, ra, rb, 0, 16'($urandom), 1'b0, pe), group);
      end else if (kind < 84) begin
        send(word(6'($urandom_range(int'(OP_FADD), int'(OP_F2I))), rd, ra, rb, rc, 16'd0, 1'b0, 1'b1), group);
      end else if (kind < 88) begin
        send(word(6'($urandom_range(int'(OP_IADD), int'(OP_IMAX))), rd, ra, rb, rc, 16'd0, 1'b0, 1'b1), group);
      end else if (kind < 93) begin
        send(word(6'($urandom_range(0, 63)), rd, ra, rb, rc, 16'($urandom), bi, pe), group);
      end else if (with_block && (kind < 95)) begin
        send(word(OP_BLOCK, 0, 0, 0, 0, 16'd0, 1'b0), group);
      end else begin
        send(word(OP_NOP, 0, 0, 0, 0, 16'd0, 1'b0), group);
      end
    end
  endtask

  task automatic set_window(input int w);
    reg_write_value(R_WINDOW, 32'(w));
    window = (w == 0) ? 1 : w;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    in_valid = 1'b0;
    in_instr = '0;
    in_group = 1'b0;
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_data = '0;
    mem_rsp_tag = '0;
    ref_tag[0] = '0;
    ref_tag[1] = '0;
    repeat (3) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Reset latency: in_ready and the first return credit rise in the cycle
  // after the fourth edge that follows the edge sampling rst_n high.
  task automatic test_reset_latency();
    logic [7:0] seen;
    core_reset(3);
    @(posedge clk);                           // samples rst_n high
    for (int e = 1; e < 8; e++) begin
      @(posedge clk);
      seen[e] = in_ready;
      if (e == 5) begin
        checks++;
        if (!mem_rsp_credit) fail("mem_rsp_credit is not high with the first in_ready");
      end
    end
    checks++;
    if (seen[7:2] != 6'b111000) fail($sformatf("in_ready at edges 2 to 7 after rst_n sampled high: %b", seen[7:2]));
    $display("reset latency: in_ready at edges 7 to 2 after rst_n sampled high %b", seen[7:2]);
  endtask

  task automatic test_registers();
    expect_reg(R_ID, BLOCK_ID);
    expect_reg(R_CONFIG, 32'(NUM_PAIRS * LANES_PER_PAIR));
    expect_reg(R_WINDOW, 32'd16);
    expect_reg(R_GROUP_MAP, 32'(16'hFF00 & BUILT));
    expect_reg(R_STATUS, 32'h3);
    expect_reg(R_MEASURE, 32'd0);
    set_window(0);
    expect_reg(R_WINDOW, 32'd1);
    set_window(16);
    reg_write_value(8'h3F, 32'hFFFF_FFFF);
    expect_reg(8'h3F, 32'd0);
    expect_reg(8'h05, 32'd0);
    expect_reg(R_WINDOW, 32'd16);
    $display("registers: %0d checks, %0d errors", checks, errors);
  endtask

  task automatic test_uniform_throughput();
    int uniform;
    program_uniform_throughput(1'b0, 1500);
    wait_cycles(100);
    reg_write_value(R_MEASURE, 32'd500);
    wait_cycles(700);
    reg_read(R_CNT_UNIFORM, uniform);
    expect_reg(R_MEASURE, 32'd0);
    checks++;
    $display("FIGURE uniform_ops_per_cycle %0.3f", real'(uniform) / 500.0);
    if (uniform < 499) fail($sformatf("%0d uniform instructions in 500 cycles", uniform));
    drain("uniform throughput");
  endtask

  task automatic test_dependent();
    for (int g = 0; g < 2; g++) begin
      send(word(OP_LUI, 1, 0, 0, 0, 16'h0003, 1'b0), 1'(g));
      send(word(OP_IADD, 1, 1, 0, 0, 16'h0001, 1'b1), 1'(g));
      send(word(OP_IMUL, 2, 1, 1, 0, 16'h0000, 1'b0), 1'(g));
      send(word(OP_IMAD, 3, 2, 1, 2, 16'h0000, 1'b0), 1'(g));
      send(word(OP_IMAD, 4, 3, 3, 3, 16'h0000, 1'b0), 1'(g));
      send(word(OP_ISUB, 5, 4, 3, 0, 16'h0000, 1'b0), 1'(g));
      send(word(OP_SRA, 6, 5, 0, 0, 16'h0002, 1'b1), 1'(g));
      send(word(OP_XOR, 7, 6, 0, 0, 16'hFFFF, 1'b1), 1'(g));
      send(word(OP_MOV, 8, 0, 0, 0, 16'h8001, 1'b1), 1'(g));
      send(word(OP_IMAD, 9, 8, 7, 1, 16'h0000, 1'b0), 1'(g));
    end
    drain("dependent uniform chain");
  endtask

  task automatic test_hazards();
    lane_delay[3] = 150;                      // one slow lane in group 0
    lane_delay[12] = 90;                      // one slow lane in group 1
    program_read_write_read(1'b0, 6);
    program_read_write_read(1'b1, 6);
    // Across a block start: after it, r7 is no longer uniform
    send(word(OP_BLOCK, 0, 0, 0, 0, 16'd0, 1'b0), 1'b0);
    send(word(OP_IADD, 1, 1, 7, 0, 16'd0, 1'b0), 1'b0);
    program_read_write_read(1'b0, 3);
    // Masked write to a uniform-tagged register (finding 2)
    send(word(OP_LUI, 5, 0, 0, 0, 16'h0007, 1'b0), 1'b1);
    send(word(OP_IMUL, 5, 2, 3, 0, 16'd0, 1'b0, 1'b1, 0), 1'b1);
    send(word(OP_IADD, 6, 5, 5, 0, 16'd0, 1'b0), 1'b1);
    // Predicated uniform add, a uniform compare, a load at a uniform address (finding 3)
    send(word(OP_LUI, 8, 0, 0, 0, 16'h0002, 1'b0), 1'b0);
    send(word(OP_IADD, 9, 8, 8, 0, 16'd0, 1'b0, 1'b1, 1), 1'b0);
    send(word(OP_ISETLT, 0, 8, 8, 0, 16'd0, 1'b0, 1'b0, 0, 1'b0, 2), 1'b0);
    send(word(OP_LD, 10, 8, 0, 0, 16'h0010, 1'b0), 1'b0);
    send(word(OP_IADD, 11, 10, 8, 0, 16'd0, 1'b0), 1'b0);
    drain("uniform hazards");
    lane_delay[3] = 0;
    lane_delay[12] = 0;
  endtask

  task automatic test_random(input int count, input int stalls);
    stall_rate = stalls;
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_delay[l] = $urandom_range(3) == 0 ? $urandom_range(60) : 0;
    end
    program_random(count, 1'b1);
    drain("random program");
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_delay[l] = 0;
    end
    stall_rate = 0;
  endtask

  // One group runs long while the other waits, then the reverse (finding 7).
  task automatic test_window_groups();
    set_window(3);
    lane_delay[2] = 40;
    for (int i = 0; i < 250; i++) begin
      send(word(OP_TID, 1 + (i % 8), 0, 0, 0, 16'd0, 1'b0), 1'b0);
    end
    drain("group 0 alone at window 3");
    lane_delay[2] = 0;
    lane_delay[13] = 40;
    for (int i = 0; i < 250; i++) begin
      send(word(OP_TID, 1 + (i % 8), 0, 0, 0, 16'd0, 1'b0), 1'b1);
    end
    drain("group 1 alone at window 3");
    lane_delay[13] = 0;
    set_window(16);
  endtask

  // Positions and records pass 512 (finding 20).
  task automatic test_wrap();
    set_window(127);
    lane_gap = 32;
    for (int i = 0; i < 300; i++) begin
      send(word(OP_IADD, 2, 2, 7, 0, 16'd0, 1'b0), 1'b0);
      send(word(OP_IADD, 7, 7, 0, 0, 16'd1, 1'b1), 1'b0);
      send(word(OP_TID, 3, 0, 0, 0, 16'd0, 1'b0), 1'b0);
      send(word(OP_TID, 3, 0, 0, 0, 16'd0, 1'b0), 1'b1);
    end
    drain("positions past 512 at window 127", 400000);
    set_window(16);
  endtask

  task automatic test_map();
    logic [31:0] status;
    // Refused while group 0 has work
    lane_delay[0] = 400;
    send(word(OP_TID, 1, 0, 0, 0, 16'd0, 1'b0), 1'b0);
    send(word(OP_TID, 1, 0, 0, 0, 16'd0, 1'b0), 1'b0);
    wait_cycles(20);
    expect_reg(R_STATUS, 32'h2, 32'h3);
    reg_write_value(R_GROUP_MAP, 32'h00FF);
    expect_reg(R_STATUS, 32'h200, 32'h200);
    expect_reg(R_GROUP_MAP, 32'(16'hFF00 & BUILT));
    reg_write_value(R_STATUS, 32'h200);
    expect_reg(R_STATUS, 32'h0, 32'h200);
    drain("map refused");
    lane_delay[0] = 0;
    // Taken while idle
    expect_reg(R_STATUS, 32'h3, 32'h3);
    reg_write_value(R_GROUP_MAP, 32'h0F0F);
    lane_map = 16'h0F0F & BUILT;
    restart_expectations();
    expect_reg(R_GROUP_MAP, 32'(16'h0F0F & BUILT));
    expect_reg(R_STATUS, 32'h0, 32'h200);
    program_read_write_read(1'b0, 4);
    program_read_write_read(1'b1, 4);
    program_random(300, 1'b0);
    drain("after a map write");
    reg_write_value(R_GROUP_MAP, 32'hFF00);
    lane_map = 16'hFF00 & BUILT;
    restart_expectations();
  endtask

  task automatic test_counters();
    int intake;
    int bcast;
    int uniform;
    int starts;
    reg_write_value(R_MEASURE, 32'd3000);
    for (int i = 0; i < 40; i++) begin
      send(word(OP_TID, 1, 0, 0, 0, 16'd0, 1'b0), 1'(i % 2));
      send(word(OP_LUI, 2, 0, 0, 0, 16'(i), 1'b0), 1'(i % 2));
      send(word(OP_NOP, 0, 0, 0, 0, 16'd0, 1'b0), 1'(i % 2));
    end
    drain("counted traffic");
    wait_cycles(3000);
    reg_read(R_CNT_INTAKE, intake);
    reg_read(R_CNT_BCAST, bcast);
    reg_read(R_CNT_UNIFORM, uniform);
    reg_read(R_CNT_START, starts);
    checks++;
    if ((intake != 120) || (bcast != 40) || (uniform != 40) || (starts != 40 * NUM_PAIRS * LANES_PER_PAIR / 2)) begin
      fail($sformatf("counters %0d %0d %0d %0d, expected 120 40 40 %0d", intake, bcast, uniform, starts,
                     40 * NUM_PAIRS * LANES_PER_PAIR / 2));
    end
  endtask

  task automatic test_memory();
    int low;
    int high;
    int started_at;
    // Saturated: every partition sends at full rate
    mem_rate = 100;
    credit_rate = 100;
    return_delay = 40;
    mem_traffic = 1'b1;
    for (int p = 0; p < NUM_PAIRS; p++) port_requests[p] = 0;
    port_total = 0;
    started_at = int'(cycle);
    wait_cycles(2000);
    low = port_requests[0];
    high = port_requests[0];
    for (int p = 1; p < NUM_PAIRS; p++) begin
      if (port_requests[p] < low) low = port_requests[p];
      if (port_requests[p] > high) high = port_requests[p];
    end
    checks++;
    $display("memory port: %0d requests in %0d cycles, %0d to %0d a partition", port_total,
             int'(cycle) - started_at, low, high);
    if (high - low > 2) fail("round robin is not fair under saturation");
    if (port_total < 1900) fail("memory port below one request a cycle under saturation");
    // One partition alone must also fill the port
    mem_pairs = 8'h08;
    wait_cycles(200);
    port_total = 0;
    wait_cycles(1000);
    checks++;
    $display("memory port, one partition: %0d requests in 1000 cycles", port_total);
    if (port_total < 990) fail("one partition alone does not reach one request a cycle");
    mem_pairs = 8'hFF;
    // Credits and returns withheld and given at random
    credit_rate = 30;
    mem_rate = 50;
    return_delay = 200;
    wait_cycles(3000);
    mem_traffic = 1'b0;
    credit_rate = 100;
    wait_cycles(1500);
    checks++;
    if (pending.size() != 0) fail("loads still pending after the drain");
    // A return with no load in flight is dropped and reported
    expect_reg(R_STATUS, 32'h0, 32'h100);
    begin
      pending_t p;
      p.tag = {4'd5, 12'h123};
      p.address = 32'h40;
      p.due = 0;
      pending.push_back(p);
    end
    wait_cycles(50);
    expect_reg(R_STATUS, 32'h100, 32'h100);
    reg_write_value(R_STATUS, 32'h100);
    expect_reg(R_STATUS, 32'h0, 32'h100);
  endtask

  // A one-cycle core reset in mid-traffic, then an access and traffic right after.
  task automatic test_core_reset_traffic();
    mem_traffic = 1'b1;
    program_random(400, 1'b0);
    wait_cycles(300);
    core_reset(1);
    mem_traffic = 1'b0;
    wait_cycles(4);
    intake_q.delete();
    restart_expectations();
    // The first cycle after the core leaves reset
    program_read_write_read(1'b0, 2);
    expect_reg(R_WINDOW, 32'd16);
    drain("after a core reset in traffic");
    mem_traffic = 1'b1;
    wait_cycles(1000);
    mem_traffic = 1'b0;
    wait_cycles(1000);
  endtask

  // Core resets swept over a register write, and register-side resets during accesses.
  task automatic test_register_resets();
    logic [31:0] unused;
    int          during_access;
    int          after_access;
    for (int offset = 0; offset < 40; offset++) begin
      longint acked_at;
      longint reset_at;
      longint written_at;
      bit     done;
      done = 1'b0;
      written_at = 0;
      fork
        begin
          reg_access(1'b1, R_WINDOW, 32'(20 + offset), unused);
          done = 1'b1;
        end
        begin
          @(posedge reg_ack);
          acked_at = $time;
        end
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          core_reset(1 + (offset % 5));
        end
        begin
          @(negedge rst_n);
          @(posedge clk);
          repeat (RESET_STAGES) @(posedge clk);
          reset_at = $time;
        end
        begin
          while (!done) begin
            @(posedge clk);
            if (dut.u_csr.write && !dut.u_csr.rst && !reg_ack) written_at = $time;
          end
        end
      join
      // The edge that enters reset clears the register. A reset between the
      // last write in the core and reg_ack may go either way.
      reg_read(R_WINDOW, value);
      checks++;
      if (reset_at > acked_at) begin
        after_access++;
        if (value != 32'd16) fail($sformatf("offset %0d: reset after the access left WINDOW %h", offset, value));
      end else if (reset_at < written_at) begin
        during_access++;
        if (value != 32'(20 + offset)) fail($sformatf("offset %0d: write lost under a core reset, WINDOW %h", offset, value));
      end else if ((value != 32'd16) && (value != 32'(20 + offset))) begin
        fail($sformatf("offset %0d: WINDOW %h", offset, value));
      end
    end
    $display("core resets over a register write: %0d during the access, %0d after it", during_access, after_access);
    window = 16;
    set_window(16);
    // Register-side reset during an access, then an access at once
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          @(posedge reg_clk);
          reg_write <= 1'b1;
          reg_addr <= R_WINDOW;
          reg_wdata <= 32'd9;
          reg_req <= 1'b1;
          repeat (offset) @(posedge reg_clk);
          reg_rst_n <= 1'b0;
          @(posedge reg_clk);
          reg_rst_n <= 1'b1;
          reg_req <= 1'b0;
          repeat (3) @(posedge reg_clk);
        end
      join
      checks++;
      if (reg_ack) fail("reg_ack high after a register-side reset");
      expect_reg(R_ID, BLOCK_ID);
    end
    set_window(16);
    // A read right after a core reset ends
    core_reset(2);
    expect_reg(R_GROUP_MAP, 32'(16'hFF00 & BUILT));
    restart_expectations();
    $display("register port resets: %0d checks, %0d errors", checks, errors);
  endtask

  // WATCHDOG
  initial begin
    #(64'd2_000_000_000);
    fail("bench time-out");
    $display("%0d passed, %0d failed", checks - errors, errors);
    $error("top unit bench failed");
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    start_up();
    wait_cycles(20);
    test_reset_latency();
    test_registers();
    test_uniform_throughput();
    test_dependent();
    test_hazards();
    test_window_groups();
    test_random(2000, 20);
    test_counters();
    test_map();
    test_wrap();
    test_memory();
    test_core_reset_traffic();
    test_register_resets();
    $display("max buffer occupancy %0d", max_buffer);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) $error("top unit bench failed");
    $finish;
  end
