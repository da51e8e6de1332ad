// Lane-pair partition: pin registers, the lanes and their shared memory channel.
module tiu_lane_pair
  import tiu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [PAIR_SCAN_CHAINS-1:0] scan_in,
  output logic [PAIR_SCAN_CHAINS-1:0] scan_out,

  input  logic [2:0]                  cfg_pair,
  input  logic [LANES_PER_PAIR-1:0]   cfg_group,

  input  logic                        bc_valid,
  input  logic [LANES_PER_PAIR-1:0]   bc_lane_en,
  input  logic [INSTR_W-1:0]          bc_instr,

  output logic [LANES_PER_PAIR-1:0]   trk_start,
  input  logic [LANES_PER_PAIR-1:0]   trk_hold,

  input  logic                        ur_valid,
  input  logic                        ur_group,
  input  logic [4:0]                  ur_reg,
  input  logic [DATA_W-1:0]           ur_data,

  output logic                        mq_valid,
  output logic [MEM_W-1:0]            mq_data,
  input  logic                        mq_credit,

  input  logic                        mr_valid,
  input  logic [MEM_W-1:0]            mr_data,
  input  logic [TAG_W-1:0]            mr_tag
);

  localparam int M = LANES_PER_PAIR;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  // The pin register is the last stage of the reset tree.
  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // INPUT REGISTERS
  logic [2:0]     cfg_pair_q;
  logic [M-1:0]   cfg_group_q;
  logic           bc_valid_q;
  logic [M-1:0]   bc_lane_en_q;
  logic [63:0]    bc_instr_q;
  logic [M-1:0]   trk_hold_q;
  logic           ur_valid_q;
  logic           ur_group_q;
  logic [4:0]     ur_reg_q;
  logic [31:0]    ur_data_q;
  logic           mq_credit_q;
  logic           mr_valid_q;
  logic [127:0]   mr_data_q;
  logic [15:0]    mr_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid_q <= 1'b0;
      ur_valid_q <= 1'b0;
      mq_credit_q <= 1'b0;
      mr_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      ur_valid_q <= ur_valid;
      mq_credit_q <= mq_credit;
      mr_valid_q <= mr_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_pair_q <= cfg_pair;
    cfg_group_q <= cfg_group;
    bc_lane_en_q <= bc_lane_en;
    bc_instr_q <= bc_instr;
    trk_hold_q <= trk_hold;
    ur_group_q <= ur_group;
    ur_reg_q <= ur_reg;
    ur_data_q <= ur_data;
    mr_data_q <= mr_data;
    mr_tag_q <= mr_tag;
  end

  // LANES
  logic [M-1:0]    lane_start;
  logic [M-1:0]    rq_valid;
  logic [M*32-1:0] rq_addr;
  logic [M*32-1:0] rq_data;
  logic [M-1:0]    rq_store;
  logic [M*5-1:0]  rq_thread;
  logic [M*5-1:0]  rq_rd;
  logic [M-1:0]    rq_pop;
  logic [M-1:0]    ret_valid;
  logic [4:0]      ret_thread;
  logic [4:0]      ret_rd;
  logic [31:0]     ret_word;

  for (genvar k = 0; k < M; k++) begin : g_lane
    tiu_lane u_lane (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .lane_id   ({cfg_pair_q, 1'(k)}),
      .cfg_group (cfg_group_q[k]),
      .bc_write  (bc_valid_q && bc_lane_en_q[k]),
      .bc_instr  (bc_instr_q),
      .hold      (trk_hold_q[k]),
      .start     (lane_start[k]),
      .ur_valid  (ur_valid_q),
      .ur_group  (ur_group_q),
      .ur_reg    (ur_reg_q),
      .ur_data   (ur_data_q),
      .rq_valid  (rq_valid[k]),
      .rq_addr   (rq_addr[k*32 +: 32]),
      .rq_data   (rq_data[k*32 +: 32]),
      .rq_store  (rq_store[k]),
      .rq_thread (rq_thread[k*5 +: 5]),
      .rq_rd     (rq_rd[k*5 +: 5]),
      .rq_pop    (rq_pop[k]),
      .ret_valid (ret_valid[k]),
      .ret_thread(ret_thread),
      .ret_rd    (ret_rd),
      .ret_word  (ret_word)
    );
  end

  // MEMORY CHANNEL
  logic         req_valid;
  logic [127:0] req_data;

  tiu_pair_mem #(.LANES(M)) u_mem (
    .clk       (clk),
    .rst       (rst),
    .pair_id   (cfg_pair_q),
    .rq_valid  (rq_valid),
    .rq_addr   (rq_addr),
    .rq_data   (rq_data),
    .rq_store  (rq_store),
    .rq_thread (rq_thread),
    .rq_rd     (rq_rd),
    .rq_pop    (rq_pop),
    .credit    (mq_credit_q),
    .req_valid (req_valid),
    .req_data  (req_data),
    .rsp_valid (mr_valid_q),
    .rsp_data  (mr_data_q),
    .rsp_tag   (mr_tag_q),
    .ret_valid (ret_valid),
    .ret_thread(ret_thread),
    .ret_rd    (ret_rd),
    .ret_word  (ret_word)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      trk_start <= '0;
      mq_valid <= 1'b0;
    end else begin
      trk_start <= lane_start;
      mq_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    mq_data <= req_data;
  end

endmodule
