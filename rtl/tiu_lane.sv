// One lane: a 32-thread warp run one thread a cycle over two register banks.
module tiu_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   lane_id,
  input  logic         cfg_group,

  // broadcast and skew window
  input  logic         bc_write,
  input  logic [63:0]  bc_instr,
  input  logic         hold,
  output logic         start,

  // uniform results
  input  logic         ur_valid,
  input  logic         ur_group,
  input  logic [4:0]   ur_reg,
  input  logic [31:0]  ur_data,

  // memory requests
  output logic         rq_valid,
  output logic [31:0]  rq_addr,
  output logic [31:0]  rq_data,
  output logic         rq_store,
  output logic [4:0]   rq_thread,
  output logic [4:0]   rq_rd,
  input  logic         rq_pop,

  // load returns
  input  logic         ret_valid,
  input  logic [4:0]   ret_thread,
  input  logic [4:0]   ret_rd,
  input  logic [31:0]  ret_word
);

  import tiu_pkg::*;

  localparam int TRK_W = 2;
  localparam int FMA_TAG_W = 18;

  // INSTRUCTION BUFFER
  logic        head_valid;
  logic [63:0] head_instr;

  tiu_ibuf u_ibuf (
    .clk        (clk),
    .rst        (rst),
    .write      (bc_write),
    .write_instr(bc_instr),
    .head_valid (head_valid),
    .head_instr (head_instr),
    .head_take  (start)
  );

  // SEQUENCER
  logic             start_set;
  logic [5:0]       start_op;
  logic [4:0]       start_ra;
  logic [4:0]       start_rb;
  logic [4:0]       start_rc;
  logic [4:0]       start_rd;
  logic [1:0]       start_pd;
  logic             start_ua;
  logic             start_ub;
  logic             start_uc;
  logic             start_ud;
  logic             start_use_imm;
  logic [31:0]      start_imm;
  logic             start_ld;
  logic             start_st;
  logic             start_cmp;
  logic             start_tid;
  logic             start_writes;
  logic [TRK_W-1:0] start_trk;
  logic [31:0]      pending;
  logic             trk_free;
  logic [TRK_W-1:0] trk_free_index;
  logic             slot_free;
  logic             uniform_ready;
  logic             head_uniform;
  logic             alloc_valid;
  logic [3:0]       alloc_q;
  logic             alloc_set;
  logic [1:0]       alloc_mask;
  logic [3:0]       alloc_need;
  logic [3:0]       alloc_bank;
  logic [15:0]      alloc_rows;
  logic             pred_write;
  logic [1:0]       pred_index;
  logic [4:0]       pred_thread;
  logic             pred_value;

  tiu_thread_seq #(.TRK_W(TRK_W)) u_seq (
    .clk           (clk),
    .rst           (rst),
    .head_valid    (head_valid),
    .head_instr    (head_instr),
    .hold          (hold),
    .pending       (pending),
    .trk_free      (trk_free),
    .trk_free_index(trk_free_index),
    .slot_free     (slot_free),
    .uniform_ready (uniform_ready),
    .head_uniform  (head_uniform),
    .start         (start),
    .start_set     (start_set),
    .start_op      (start_op),
    .start_ra      (start_ra),
    .start_rb      (start_rb),
    .start_rc      (start_rc),
    .start_rd      (start_rd),
    .start_pd      (start_pd),
    .start_ua      (start_ua),
    .start_ub      (start_ub),
    .start_uc      (start_uc),
    .start_ud      (start_ud),
    .start_use_imm (start_use_imm),
    .start_imm     (start_imm),
    .start_ld      (start_ld),
    .start_st      (start_st),
    .start_cmp     (start_cmp),
    .start_tid     (start_tid),
    .start_writes  (start_writes),
    .start_trk     (start_trk),
    .alloc_valid   (alloc_valid),
    .alloc_q       (alloc_q),
    .alloc_set     (alloc_set),
    .alloc_mask    (alloc_mask),
    .alloc_need    (alloc_need),
    .alloc_bank    (alloc_bank),
    .alloc_rows    (alloc_rows),
    .pred_write    (pred_write),
    .pred_index    (pred_index),
    .pred_thread   (pred_thread),
    .pred_value    (pred_value)
  );

  // COLLECTOR
  logic [15:0]      read_req0;
  logic [15:0]      read_req1;
  logic [127:0]     read_addr;
  logic [1:0]       read_oldest;
  logic [15:0]      read_grant0;
  logic [15:0]      read_grant1;
  logic             rdata_valid0;
  logic             rdata_valid1;
  logic [3:0]       rdata_id0;
  logic [3:0]       rdata_id1;
  logic [63:0]      rdata0;
  logic [63:0]      rdata1;
  logic             space_one0;
  logic             space_one1;
  logic             space_two0;
  logic             space_two1;
  logic             reserve0;
  logic             reserve1;
  logic             rb_free;
  logic             rq_space_two;
  logic             out_valid;
  logic             out_fma;
  logic             out_lsu;
  logic [5:0]       out_op;
  logic [31:0]      out_a;
  logic [31:0]      out_b;
  logic [31:0]      out_c;
  logic [3:0]       out_q;
  logic             out_lsb;
  logic             out_active;
  logic [1:0]       out_mask;
  logic             out_write;
  logic             out_cmp;
  logic             out_ld;
  logic             out_st;
  logic             out_ud;
  logic [4:0]       out_rd;
  logic [1:0]       out_pd;
  logic [TRK_W-1:0] out_trk;

  tiu_collector #(.TRK_W(TRK_W)) u_collector (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lane_id      (lane_id),
    .cfg_group    (cfg_group),
    .ur_valid     (ur_valid),
    .ur_group     (ur_group),
    .ur_reg       (ur_reg),
    .ur_data      (ur_data),
    .start        (start),
    .start_set    (start_set),
    .start_op     (start_op),
    .start_rd     (start_rd),
    .start_pd     (start_pd),
    .start_ua     (start_ua),
    .start_ub     (start_ub),
    .start_uc     (start_uc),
    .start_ud     (start_ud),
    .start_use_imm(start_use_imm),
    .start_imm    (start_imm),
    .start_ld     (start_ld),
    .start_st     (start_st),
    .start_cmp    (start_cmp),
    .start_tid    (start_tid),
    .start_writes (start_writes),
    .start_trk    (start_trk),
    .head_valid   (head_valid),
    .head_uniform (head_uniform),
    .head_ra      (start_ra),
    .head_rb      (start_rb),
    .head_rc      (start_rc),
    .head_rd      (start_rd),
    .uniform_ready(uniform_ready),
    .slot_free    (slot_free),
    .alloc_valid  (alloc_valid),
    .alloc_q      (alloc_q),
    .alloc_set    (alloc_set),
    .alloc_mask   (alloc_mask),
    .alloc_need   (alloc_need),
    .alloc_bank   (alloc_bank),
    .alloc_rows   (alloc_rows),
    .read_req0    (read_req0),
    .read_req1    (read_req1),
    .read_addr    (read_addr),
    .read_oldest  (read_oldest),
    .read_grant0  (read_grant0),
    .read_grant1  (read_grant1),
    .rdata_valid0 (rdata_valid0),
    .rdata_id0    (rdata_id0),
    .rdata0       (rdata0),
    .rdata_valid1 (rdata_valid1),
    .rdata_id1    (rdata_id1),
    .rdata1       (rdata1),
    .space_one0   (space_one0),
    .space_one1   (space_one1),
    .reserve0     (reserve0),
    .reserve1     (reserve1),
    .rb_free      (rb_free),
    .rq_space_two (rq_space_two),
    .out_valid    (out_valid),
    .out_fma      (out_fma),
    .out_lsu      (out_lsu),
    .out_op       (out_op),
    .out_a        (out_a),
    .out_b        (out_b),
    .out_c        (out_c),
    .out_q        (out_q),
    .out_lsb      (out_lsb),
    .out_active   (out_active),
    .out_mask     (out_mask),
    .out_write    (out_write),
    .out_cmp      (out_cmp),
    .out_ld       (out_ld),
    .out_st       (out_st),
    .out_ud       (out_ud),
    .out_rd       (out_rd),
    .out_pd       (out_pd),
    .out_trk      (out_trk)
  );

  // FMA
  logic [FMA_TAG_W-1:0] fma_tag_in;
  logic             fma_valid;
  logic [31:0]      fma_data;
  logic             fma_flag;
  logic [FMA_TAG_W-1:0] fma_tag;
  logic [3:0]       res_q;
  logic             res_lsb;
  logic             res_active;
  logic             res_write;
  logic             res_cmp;
  logic [4:0]       res_rd;
  logic [1:0]       res_pd;
  logic             res_load;
  logic [TRK_W-1:0] res_trk;

  assign fma_tag_in = {out_q, out_lsb, out_active, out_write, out_cmp, out_rd, out_pd, out_ld, out_trk};

  tiu_fma #(.TAG_W(FMA_TAG_W)) u_fma (
    .clk      (clk),
    .rst      (rst),
    .in_valid (out_valid && out_fma),
    .in_op    (out_op),
    .in_a     (out_a),
    .in_b     (out_b),
    .in_c     (out_c),
    .in_tag   (fma_tag_in),
    .out_valid(fma_valid),
    .out_data (fma_data),
    .out_flag (fma_flag),
    .out_tag  (fma_tag)
  );

  assign {res_q, res_lsb, res_active, res_write, res_cmp, res_rd, res_pd, res_load, res_trk} = fma_tag;

  // RESULT WRITE-BACK
  // Both threads of a pair leave the FMA in consecutive cycles. The even one
  // waits here, and the pair goes to its bank as one word.
  logic [31:0] even_result_q;
  logic        fma_push;
  logic        fma_bank;
  logic        fma_push0;
  logic        fma_push1;

  always_ff @(posedge clk) begin
    if (fma_valid && !res_lsb) begin
      even_result_q <= fma_data;
    end
  end

  assign fma_push = fma_valid && res_lsb && res_write;
  assign fma_bank = res_rd[0] ^ res_q[0];
  assign fma_push0 = fma_push && !fma_bank;
  assign fma_push1 = fma_push && fma_bank;

  assign pred_write = fma_valid && res_cmp && res_active;
  assign pred_index = res_pd;
  assign pred_thread = {res_q, res_lsb};
  assign pred_value = fma_flag;

  // LSU
  logic             load_done0;
  logic             load_done1;
  logic [TRK_W-1:0] load_done_trk0;
  logic [TRK_W-1:0] load_done_trk1;
  logic             wb_push;
  logic             wb_bank;
  logic [7:0]       wb_addr;
  logic [63:0]      wb_data;
  logic [TRK_W-1:0] wb_trk;

  tiu_lsu #(.TRK_W(TRK_W)) u_lsu (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (out_valid && out_lsu),
    .in_lsb        (out_lsb),
    .in_active     (out_active),
    .in_mask       (out_mask),
    .in_ld         (out_ld),
    .in_st         (out_st),
    .in_ud         (out_ud),
    .in_q          (out_q),
    .in_rd         (out_rd),
    .in_trk        (out_trk),
    .in_a          (out_a),
    .in_b          (out_b),
    .in_c          (out_c),
    .rb_free       (rb_free),
    .rq_space_two  (rq_space_two),
    .trk_alloc     (start && start_ld),
    .trk_alloc_rd  (start_rd),
    .trk_free      (trk_free),
    .trk_free_index(trk_free_index),
    .pending       (pending),
    .load_done0    (load_done0),
    .load_done_trk0(load_done_trk0),
    .load_done1    (load_done1),
    .load_done_trk1(load_done_trk1),
    .rq_valid      (rq_valid),
    .rq_addr       (rq_addr),
    .rq_data       (rq_data),
    .rq_store      (rq_store),
    .rq_thread     (rq_thread),
    .rq_rd         (rq_rd),
    .rq_pop        (rq_pop),
    .ret_valid     (ret_valid),
    .ret_thread    (ret_thread),
    .ret_rd        (ret_rd),
    .ret_word      (ret_word),
    .fma_push0     (fma_push0),
    .fma_push1     (fma_push1),
    .space_two0    (space_two0),
    .space_two1    (space_two1),
    .wb_push       (wb_push),
    .wb_bank       (wb_bank),
    .wb_addr       (wb_addr),
    .wb_data       (wb_data),
    .wb_trk        (wb_trk)
  );

  // REGISTER BANKS
  logic [7:0]  result_addr;
  logic [63:0] result_word;

  assign result_addr = {res_rd[4:1], res_q};
  assign result_word = {fma_data, even_result_q};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic             reserve;
    logic             fma_here;
    logic             rb_here;
    logic             space_one;
    logic             space_two;
    logic [15:0]      read_req;
    logic [15:0]      read_grant;
    logic             rdata_valid;
    logic [3:0]       rdata_id;
    logic             load_done;
    logic [TRK_W-1:0] load_done_trk;
    logic             sram_ce;
    logic             sram_we;
    logic [7:0]       sram_addr;
    logic [63:0]      sram_wdata;
    logic [63:0]      sram_rdata;

    assign reserve = (bank == 0) ? reserve0 : reserve1;
    assign fma_here = (bank == 0) ? fma_push0 : fma_push1;
    assign rb_here = wb_push && wb_bank == 1'(bank);
    assign read_req = (bank == 0) ? read_req0 : read_req1;

    tiu_bank_arbiter #(.TRK_W(TRK_W)) u_arbiter (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .reserve      (reserve),
      .push_valid   (fma_here || rb_here),
      .push_reserved(fma_here),
      .push_addr    (fma_here ? result_addr : wb_addr),
      .push_data    (fma_here ? result_word : wb_data),
      .push_load    (fma_here ? res_load : 1'b1),
      .push_trk     (fma_here ? res_trk : wb_trk),
      .space_one    (space_one),
      .space_two    (space_two),
      .read_req     (read_req),
      .read_addr    (read_addr),
      .read_oldest  (read_oldest),
      .read_grant   (read_grant),
      .rdata_valid  (rdata_valid),
      .rdata_id     (rdata_id),
      .load_done    (load_done),
      .load_done_trk(load_done_trk),
      .sram_ce      (sram_ce),
      .sram_we      (sram_we),
      .sram_addr    (sram_addr),
      .sram_wdata   (sram_wdata)
    );

    tiu_sram_256x64 u_bank (
      .clk  (clk),
      .ce   (sram_ce),
      .we   (sram_we),
      .addr (sram_addr),
      .wdata(sram_wdata),
      .rdata(sram_rdata)
    );

    if (bank == 0) begin : g_out0
      assign space_one0 = space_one;
      assign space_two0 = space_two;
      assign read_grant0 = read_grant;
      assign rdata_valid0 = rdata_valid;
      assign rdata_id0 = rdata_id;
      assign rdata0 = sram_rdata;
      assign load_done0 = load_done;
      assign load_done_trk0 = load_done_trk;
    end else begin : g_out1
      assign space_one1 = space_one;
      assign space_two1 = space_two;
      assign read_grant1 = read_grant;
      assign rdata_valid1 = rdata_valid;
      assign rdata_id1 = rdata_id;
      assign rdata1 = sram_rdata;
      assign load_done1 = load_done;
      assign load_done_trk1 = load_done_trk;
    end
  end

endmodule
