// Port arbiter of one register bank: write-back queue against collector reads.
module tiu_bank_arbiter #(
  parameter int SLOTS = 4,
  parameter int OPERANDS = 4,
  parameter int TRK_W = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // write-back space and pushes
  input  logic                          reserve,
  input  logic                          push_valid,
  input  logic                          push_reserved,
  input  logic [7:0]                    push_addr,
  input  logic [63:0]                   push_data,
  input  logic                          push_load,
  input  logic [TRK_W-1:0]              push_trk,
  output logic                          space_one,
  output logic                          space_two,

  // collector reads, slot-major, operand-minor
  input  logic [SLOTS*OPERANDS-1:0]     read_req,
  input  logic [SLOTS*OPERANDS*8-1:0]   read_addr,
  input  logic [$clog2(SLOTS)-1:0]      read_oldest,
  output logic [SLOTS*OPERANDS-1:0]     read_grant,
  output logic                          rdata_valid,
  output logic [$clog2(SLOTS*OPERANDS)-1:0] rdata_id,

  // load word written
  output logic                          load_done,
  output logic [TRK_W-1:0]              load_done_trk,

  // bank SRAM
  output logic                          sram_ce,
  output logic                          sram_we,
  output logic [7:0]                    sram_addr,
  output logic [63:0]                   sram_wdata
);

  localparam int DEPTH = 4;
  localparam int REQS = SLOTS * OPERANDS;
  localparam int ID_W = $clog2(REQS);
  localparam int SLOT_W = $clog2(SLOTS);

  // WRITE-BACK QUEUE
  logic [63:0]      queue_data [DEPTH];
  logic [7:0]       queue_addr [DEPTH];
  logic             queue_load [DEPTH];
  logic [TRK_W-1:0] queue_trk  [DEPTH];
  logic [1:0]       queue_head_q;
  logic [1:0]       queue_tail_q;
  logic [2:0]       queue_count_q;   // entries held
  logic [2:0]       reserved_q;      // results in flight with space held
  logic             write_wins;
  logic             any_read;

  // PRIORITY
  // The change order replaces only this term.
  assign write_wins = (queue_count_q != 3'd0);

  // OLDEST READ
  // Each slot first picks its own earliest operand, then the oldest slot with a
  // request wins, so the path from the request flops to the address pins stays short.
  localparam int OP_W = $clog2(OPERANDS);

  logic [SLOTS-1:0]  slot_wants;
  logic [OP_W-1:0]   slot_first [SLOTS];
  logic [7:0]        slot_addr  [SLOTS];
  logic [SLOT_W-1:0] pick_slot;
  logic              read_found;
  logic [ID_W-1:0]   read_pick;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [OPERANDS-1:0] wants;

    assign wants = read_req[slot*OPERANDS +: OPERANDS];
    assign slot_wants[slot] = |wants;

    always_comb begin
      slot_first[slot] = '0;
      for (int operand = OPERANDS - 1; operand >= 0; operand--) begin
        if (wants[operand]) begin
          slot_first[slot] = OP_W'(operand);
        end
      end
    end

    assign slot_addr[slot] = read_addr[(slot*OPERANDS+int'(slot_first[slot]))*8 +: 8];
  end

  always_comb begin
    pick_slot = '0;
    read_found = 1'b0;
    for (int age = SLOTS - 1; age >= 0; age--) begin
      if (slot_wants[read_oldest + SLOT_W'(age)]) begin
        read_found = 1'b1;
        pick_slot = read_oldest + SLOT_W'(age);
      end
    end
  end

  assign read_pick = {pick_slot, slot_first[pick_slot]};
  assign any_read = |read_req;

  always_comb begin
    read_grant = '0;
    if (!write_wins && read_found) begin
      read_grant[read_pick] = 1'b1;
    end
  end

  // SRAM PORT
  assign sram_ce = write_wins || any_read;
  assign sram_we = write_wins;
  assign sram_addr = write_wins ? queue_addr[queue_head_q] : slot_addr[pick_slot];
  assign sram_wdata = queue_data[queue_head_q];

  // QUEUE POINTERS AND SPACE
  // Space counts entries held and results in flight, and is kept in flops for
  // the issue decision.
  logic       pop;
  logic [2:0] used_q;
  logic [2:0] used_next;

  assign pop = write_wins;
  assign used_next = used_q + 3'(reserve) + 3'(push_valid && !push_reserved) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
      reserved_q <= '0;
      used_q <= '0;
      space_one <= 1'b1;
      space_two <= 1'b1;
    end else begin
      if (push_valid) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      if (pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(push_valid) - 3'(pop);
      reserved_q <= reserved_q + 3'(reserve) - 3'(push_valid && push_reserved);
      used_q <= used_next;
      space_one <= used_next < 3'(DEPTH);
      space_two <= used_next < 3'(DEPTH - 1);
    end
  end

  // QUEUE ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = push_valid && (queue_tail_q == 2'(entry));

    tiu_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_write || rst),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [63:0]      data_q;
    logic [7:0]       addr_q;
    logic             load_q;
    logic [TRK_W-1:0] trk_q;

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
      addr_q <= push_addr;
      load_q <= push_load;
      trk_q <= push_trk;
    end

    assign queue_data[entry] = data_q;
    assign queue_addr[entry] = addr_q;
    assign queue_load[entry] = load_q;
    assign queue_trk[entry] = trk_q;
  end

  // READ DATA TAG AND LOAD REPORT
  always_ff @(posedge clk) begin
    if (rst) begin
      rdata_valid <= 1'b0;
      load_done <= 1'b0;
    end else begin
      rdata_valid <= !write_wins && read_found;
      load_done <= pop && queue_load[queue_head_q];
    end
  end

  always_ff @(posedge clk) begin
    rdata_id <= read_pick;
    load_done_trk <= queue_trk[queue_head_q];
  end

  // INVARIANTS
  // Checked only from the first reset on, because the state before it is
  // arbitrary (a gate-level run of the top starts from random values).
  logic checking_q = 1'b0;

  always_ff @(posedge clk) begin
    checking_q <= checking_q || rst;
    if (checking_q && !rst) begin
      assert (used_q == queue_count_q + reserved_q)
        else $error("write-back space out of step");
      assert (!(push_valid && queue_count_q == 3'(DEPTH) && !pop))
        else $error("write-back queue overflow");
      assert (!(push_valid && push_reserved && reserved_q == 3'd0))
        else $error("reserved push without a reservation");
      for (int waiting = 0; waiting < DEPTH; waiting++) begin
        assert (!(read_found && !write_wins && 3'(waiting) < queue_count_q &&
                  queue_addr[queue_head_q + 2'(waiting)] == slot_addr[pick_slot]))
          else $error("read of a word with a queued write");
      end
    end
  end

endmodule
