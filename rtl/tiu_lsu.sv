// Load and store unit of a lane: request queue, load tracking and return buffer.
module tiu_lsu #(
  parameter int TRK_W = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // issue registers of the collector
  input  logic              in_valid,
  input  logic              in_lsb,
  input  logic              in_active,
  input  logic [1:0]        in_mask,
  input  logic              in_ld,
  input  logic              in_st,
  input  logic              in_ud,
  input  logic [3:0]        in_q,
  input  logic [4:0]        in_rd,
  input  logic [TRK_W-1:0]  in_trk,
  input  logic [31:0]       in_a,
  input  logic [31:0]       in_b,
  input  logic [31:0]       in_c,
  output logic              rb_free,
  output logic              rq_space_two,

  // load tracking
  input  logic              trk_alloc,
  input  logic [4:0]        trk_alloc_rd,
  output logic              trk_free,
  output logic [TRK_W-1:0]  trk_free_index,
  output logic [31:0]       pending,
  input  logic              load_done0,
  input  logic [TRK_W-1:0]  load_done_trk0,
  input  logic              load_done1,
  input  logic [TRK_W-1:0]  load_done_trk1,

  // request queue head
  output logic              rq_valid,
  output logic [31:0]       rq_addr,
  output logic [31:0]       rq_data,
  output logic              rq_store,
  output logic [4:0]        rq_thread,
  output logic [4:0]        rq_rd,
  input  logic              rq_pop,

  // returns
  input  logic              ret_valid,
  input  logic [4:0]        ret_thread,
  input  logic [4:0]        ret_rd,
  input  logic [31:0]       ret_word,

  // write-back of merged pairs
  input  logic              fma_push0,
  input  logic              fma_push1,
  input  logic              space_two0,
  input  logic              space_two1,
  output logic              wb_push,
  output logic              wb_bank,
  output logic [7:0]        wb_addr,
  output logic [63:0]       wb_data,
  output logic [TRK_W-1:0]  wb_trk
);

  localparam int TRACKERS = 1 << TRK_W;
  localparam int RQ_DEPTH = 4;
  localparam int RB_ENTRIES = 8;
  localparam int RB_W = $clog2(RB_ENTRIES);

  // LOAD TRACKERS
  // A tracker counts the pair writes that its load still owes the banks. The
  // destination stays pending until the count is zero after the last pair.
  logic             trk_valid_q [TRACKERS];
  logic [4:0]       trk_rd_q    [TRACKERS];
  logic             pair_owed;
  logic             last_pair;

  assign pair_owed = in_valid && in_ld && !in_lsb && (in_mask != 2'b00 || in_ud);
  assign last_pair = in_valid && in_ld && in_lsb && in_q == 4'd15;

  always_comb begin
    trk_free = 1'b0;
    trk_free_index = '0;
    for (int j = TRACKERS - 1; j >= 0; j--) begin
      if (!trk_valid_q[j]) begin
        trk_free = 1'b1;
        trk_free_index = TRK_W'(j);
      end
    end
  end

  for (genvar j = 0; j < TRACKERS; j++) begin : g_trk
    logic       alloc_here;
    logic       valid_q;
    logic [4:0] rd_q;
    logic [4:0] count_q;
    logic       done_q;

    assign alloc_here = trk_alloc && trk_free_index == TRK_W'(j);

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        count_q <= '0;
        done_q <= 1'b0;
      end else if (alloc_here) begin
        valid_q <= 1'b1;
        rd_q <= trk_alloc_rd;
        count_q <= '0;
        done_q <= 1'b0;
      end else begin
        count_q <= count_q
                   + 5'(pair_owed && in_trk == TRK_W'(j))
                   - 5'(load_done0 && load_done_trk0 == TRK_W'(j))
                   - 5'(load_done1 && load_done_trk1 == TRK_W'(j));
        if (last_pair && in_trk == TRK_W'(j)) begin
          done_q <= 1'b1;
        end
        if (valid_q && done_q && count_q == 5'd0) begin
          valid_q <= 1'b0;
        end
      end
    end

    assign trk_valid_q[j] = valid_q;
    assign trk_rd_q[j] = rd_q;
  end

  logic [31:0] pending_next;

  always_comb begin
    pending_next = '0;
    for (int j = 0; j < TRACKERS; j++) begin
      if (trk_valid_q[j]) begin
        pending_next[trk_rd_q[j]] = 1'b1;
      end
    end
    if (trk_alloc) begin
      pending_next[trk_alloc_rd] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // REQUEST QUEUE
  logic [31:0] rq_addr_q  [RQ_DEPTH];
  logic [31:0] rq_data_q  [RQ_DEPTH];
  logic        rq_store_q [RQ_DEPTH];
  logic [4:0]  rq_thread_q[RQ_DEPTH];
  logic [4:0]  rq_rd_q    [RQ_DEPTH];
  logic [1:0]  rq_head_q;
  logic [1:0]  rq_tail_q;
  logic [2:0]  rq_count_q;
  logic        rq_push;

  assign rq_push = in_valid && (in_ld || in_st) && in_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_head_q <= '0;
      rq_tail_q <= '0;
      rq_count_q <= '0;
    end else begin
      if (rq_push) begin
        rq_tail_q <= rq_tail_q + 2'd1;
      end
      if (rq_pop) begin
        rq_head_q <= rq_head_q + 2'd1;
      end
      rq_count_q <= rq_count_q + 3'(rq_push) - 3'(rq_pop);
    end
  end

  for (genvar entry = 0; entry < RQ_DEPTH; entry++) begin : g_rq
    logic entry_clk;

    tiu_clock_gate u_gate (
      .clk      (clk),
      .enable   ((rq_push && rq_tail_q == 2'(entry)) || rst),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [31:0] addr_q;
    logic [31:0] data_q;
    logic        store_q;
    logic [4:0]  thread_q;
    logic [4:0]  rd_q;

    always_ff @(posedge entry_clk) begin
      addr_q <= in_a + in_c;
      data_q <= in_st ? in_b : 32'd0;
      store_q <= in_st;
      thread_q <= {in_q, in_lsb};
      rd_q <= in_rd;
    end

    assign rq_addr_q[entry] = addr_q;
    assign rq_data_q[entry] = data_q;
    assign rq_store_q[entry] = store_q;
    assign rq_thread_q[entry] = thread_q;
    assign rq_rd_q[entry] = rd_q;
  end

  // The second thread of a pair issued last cycle may still be on its way in.
  assign rq_space_two = (rq_count_q + 3'(rq_push)) <= 3'(RQ_DEPTH - 2);
  assign rq_valid = rq_count_q != 3'd0;
  assign rq_addr = rq_addr_q[rq_head_q];
  assign rq_data = rq_data_q[rq_head_q];
  assign rq_store = rq_store_q[rq_head_q];
  assign rq_thread = rq_thread_q[rq_head_q];
  assign rq_rd = rq_rd_q[rq_head_q];

  // RETURN BUFFER
  // One entry a thread pair of a load, allocated before its requests leave.
  // A masked thread is filled at allocation with the latched uniform value or
  // the old destination word, so the pair is written once with no bank read.
  logic             rb_valid_q  [RB_ENTRIES];
  logic             rb_sealed_q [RB_ENTRIES];
  logic [4:0]       rb_rd_q     [RB_ENTRIES];
  logic [3:0]       rb_pair_q   [RB_ENTRIES];
  logic [TRK_W-1:0] rb_trk_q    [RB_ENTRIES];
  logic [1:0]       rb_have_q   [RB_ENTRIES];
  logic [31:0]      rb_data_q   [RB_ENTRIES][2];
  logic [RB_W-1:0]  rb_free_index;
  logic [RB_W-1:0]  rb_last_q;
  logic             rb_alloc;
  logic             rb_second;
  logic [RB_W-1:0]  rb_fill_index;
  logic             rb_fill;
  logic             rb_complete [RB_ENTRIES];
  logic             rb_ready    [RB_ENTRIES];
  logic             rb_bank     [RB_ENTRIES];
  logic [RB_W-1:0]  rb_push_index;

  assign rb_alloc = in_valid && in_ld && !in_lsb && in_mask != 2'b00;
  assign rb_second = in_valid && in_ld && in_lsb && in_mask != 2'b00;
  assign rb_fill_index = in_lsb ? rb_last_q : rb_free_index;
  assign rb_fill = (rb_alloc || rb_second) && !in_active;

  always_comb begin
    rb_free = 1'b0;
    rb_free_index = '0;
    for (int e = RB_ENTRIES - 1; e >= 0; e--) begin
      if (!rb_valid_q[e]) begin
        rb_free = 1'b1;
        rb_free_index = RB_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rb_alloc) begin
      rb_last_q <= rb_free_index;
    end
  end

  for (genvar e = 0; e < RB_ENTRIES; e++) begin : g_rb
    logic             ret_hit;
    logic             alloc_here;
    logic             valid_q;
    logic             sealed_q;
    logic [1:0]       have_q;
    logic [4:0]       rd_q;
    logic [3:0]       pair_q;
    logic [TRK_W-1:0] trk_q;

    assign ret_hit = ret_valid && rb_valid_q[e] && rb_rd_q[e] == ret_rd && rb_pair_q[e] == ret_thread[4:1];
    assign rb_complete[e] = rb_valid_q[e] && rb_sealed_q[e] && rb_have_q[e] == 2'b11;
    assign rb_bank[e] = rb_rd_q[e][0] ^ rb_pair_q[e][0];
    assign rb_ready[e] = rb_complete[e] &&
                         (rb_bank[e] ? (space_two1 && !fma_push1) : (space_two0 && !fma_push0));
    assign alloc_here = rb_alloc && rb_free_index == RB_W'(e);

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        sealed_q <= 1'b0;
        have_q <= '0;
      end else if (alloc_here) begin
        valid_q <= 1'b1;
        sealed_q <= 1'b0;
        have_q <= {1'b0, !in_mask[0]};
      end else begin
        if (rb_second && rb_last_q == RB_W'(e)) begin
          sealed_q <= 1'b1;
          have_q[1] <= have_q[1] || !in_mask[1];
        end
        if (ret_hit) begin
          have_q[ret_thread[0]] <= 1'b1;
        end
        if (wb_push && rb_push_index == RB_W'(e)) begin
          valid_q <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        rd_q <= in_rd;
        pair_q <= in_q;
        trk_q <= in_trk;
      end
    end

    assign rb_valid_q[e] = valid_q;
    assign rb_sealed_q[e] = sealed_q;
    assign rb_have_q[e] = have_q;
    assign rb_rd_q[e] = rd_q;
    assign rb_pair_q[e] = pair_q;
    assign rb_trk_q[e] = trk_q;

    for (genvar t = 0; t < 2; t++) begin : g_half
      logic fill_write;
      logic return_write;
      logic half_clk;

      assign fill_write = rb_fill && rb_fill_index == RB_W'(e) && in_lsb == 1'(t);
      assign return_write = ret_hit && ret_thread[0] == 1'(t);

      tiu_clock_gate u_gate (
        .clk      (clk),
        .enable   (fill_write || return_write || rst),
        .scan_en  (scan_en),
        .gated_clk(half_clk)
      );

      logic [31:0] half_q;

      always_ff @(posedge half_clk) begin
        half_q <= return_write ? ret_word : in_b;
      end

      assign rb_data_q[e][t] = half_q;
    end
  end

  // MERGED PAIR TO THE BANK
  always_comb begin
    wb_push = 1'b0;
    rb_push_index = '0;
    for (int e = RB_ENTRIES - 1; e >= 0; e--) begin
      if (rb_ready[e]) begin
        wb_push = 1'b1;
        rb_push_index = RB_W'(e);
      end
    end
  end

  assign wb_bank = rb_bank[rb_push_index];
  assign wb_addr = {rb_rd_q[rb_push_index][4:1], rb_pair_q[rb_push_index]};
  assign wb_data = {rb_data_q[rb_push_index][1], rb_data_q[rb_push_index][0]};
  assign wb_trk = rb_trk_q[rb_push_index];

  // INVARIANTS
  // Checked only from the first reset on, because the state before it is
  // arbitrary (a gate-level run of the top starts from random values).
  logic checking_q = 1'b0;

  always_ff @(posedge clk) begin
    checking_q <= checking_q || rst;
    if (checking_q && !rst) begin
      assert (!(rq_push && rq_count_q == 3'(RQ_DEPTH) && !rq_pop))
        else $error("request queue overflow");
      assert (!(rb_alloc && !rb_free))
        else $error("return buffer overflow");
      assert (!(trk_alloc && !trk_free))
        else $error("load tracker overflow");
    end
  end

endmodule
