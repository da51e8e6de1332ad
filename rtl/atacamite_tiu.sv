// Top level of the issue unit: front end in the spine and eight lane-pair partitions.
module atacamite_tiu (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_instr,
  input  logic         in_group,

  output logic         mem_req_valid,
  output logic [127:0] mem_req_data,
  input  logic         mem_req_credit,
  input  logic         mem_rsp_valid,
  input  logic [127:0] mem_rsp_data,
  input  logic [15:0]  mem_rsp_tag,
  output logic         mem_rsp_credit,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [tiu_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [tiu_pkg::SCAN_CHAINS-1:0] scan_out
);

  import tiu_pkg::*;

  localparam int M = LANES_PER_PAIR;

  // RESETS
  localparam int RST_WEST = 0;
  localparam int RST_MEMORY = 1;
  localparam int RST_CENTRE = 2;
  localparam int RST_FRONT = 3;

  logic [NUM_PAIRS-1:0] pair_rst_n;
  logic [3:0]           core_rst;
  logic                 reg_rst;

  tiu_reset_tree #(
    .CORE_COPIES(4)
  ) u_reset_tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .pair_rst_n(pair_rst_n),
    .core_rst  (core_rst),
    .reg_rst   (reg_rst)
  );

  // INTAKE
  logic        landing_valid;
  logic [63:0] landing_instr;
  logic        landing_group;
  logic        landing_pop;
  logic        accept_valid;
  logic        accept_group;

  tiu_intake u_intake (
    .clk          (clk),
    .rst_west     (core_rst[RST_WEST]),
    .rst_centre   (core_rst[RST_FRONT]),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_instr     (in_instr),
    .in_group     (in_group),
    .landing_valid(landing_valid),
    .landing_instr(landing_instr),
    .landing_group(landing_group),
    .landing_pop  (landing_pop),
    .accept_valid (accept_valid),
    .accept_group (accept_group)
  );

  // STEERING
  logic [1:0]  grant;
  logic [8:0]  slowest [2];
  logic        bc_issue;
  logic        bc_issue_group;
  logic [63:0] bc_issue_instr;
  logic        bc_sent_valid;
  logic        bc_sent_group;
  logic        u_valid;
  logic        u_go;
  logic        u_group;
  logic [5:0]  u_op;
  logic [4:0]  u_rd;
  logic [4:0]  u_ra;
  logic [4:0]  u_rb;
  logic [4:0]  u_rc;
  logic        u_read_a;
  logic        u_read_b;
  logic        u_three;
  logic        u_bi;
  logic [15:0] u_imm;
  logic        u_issue;
  logic        q_group;
  logic [3:0]  q_enable;
  logic [4:0]  q_reg [4];
  logic        q_busy;
  logic        u_done_valid;
  logic        u_done_group;
  logic        map_clear;
  logic [1:0]  front_idle;

  tiu_uniformity u_uniformity (
    .clk           (clk),
    .rst           (core_rst[RST_FRONT]),
    .landing_valid (landing_valid),
    .landing_instr (landing_instr),
    .landing_group (landing_group),
    .landing_pop   (landing_pop),
    .accept_valid  (accept_valid),
    .accept_group  (accept_group),
    .grant         (grant),
    .slowest       (slowest),
    .bc_issue      (bc_issue),
    .bc_issue_group(bc_issue_group),
    .bc_issue_instr(bc_issue_instr),
    .bc_sent_valid (bc_sent_valid),
    .bc_sent_group (bc_sent_group),
    .u_valid       (u_valid),
    .u_go          (u_go),
    .u_group       (u_group),
    .u_op          (u_op),
    .u_rd          (u_rd),
    .u_ra          (u_ra),
    .u_rb          (u_rb),
    .u_rc          (u_rc),
    .u_read_a      (u_read_a),
    .u_read_b      (u_read_b),
    .u_three       (u_three),
    .u_bi          (u_bi),
    .u_imm         (u_imm),
    .u_issue       (u_issue),
    .q_group       (q_group),
    .q_enable      (q_enable),
    .q_reg         (q_reg),
    .q_busy        (q_busy),
    .u_done_valid  (u_done_valid),
    .u_done_group  (u_done_group),
    .map_clear     (map_clear),
    .front_idle    (front_idle)
  );

  // SCALAR PATH
  logic        ur_valid;
  logic        ur_group;
  logic [4:0]  ur_reg;
  logic [31:0] ur_data;

  tiu_scalar u_scalar (
    .clk       (clk),
    .rst       (core_rst[RST_FRONT]),
    .scan_en   (scan_en),
    .u_valid   (u_valid),
    .u_go      (u_go),
    .u_group   (u_group),
    .u_op      (u_op),
    .u_rd      (u_rd),
    .u_ra      (u_ra),
    .u_rb      (u_rb),
    .u_rc      (u_rc),
    .u_read_a  (u_read_a),
    .u_read_b  (u_read_b),
    .u_three   (u_three),
    .u_bi      (u_bi),
    .u_imm     (u_imm),
    .u_issue   (u_issue),
    .q_group   (q_group),
    .q_enable  (q_enable),
    .q_reg     (q_reg),
    .q_busy    (q_busy),
    .done_valid(u_done_valid),
    .done_group(u_done_group),
    .ur_valid  (ur_valid),
    .ur_group  (ur_group),
    .ur_reg    (ur_reg),
    .ur_data   (ur_data)
  );

  // BROADCAST
  logic [NUM_LANES-1:0] lane_map;
  logic                 bc_valid;
  logic [NUM_LANES-1:0] bc_lane_en;
  logic [63:0]          bc_instr;

  tiu_broadcast u_broadcast (
    .clk          (clk),
    .rst          (core_rst[RST_CENTRE]),
    .scan_en      (scan_en),
    .issue        (bc_issue),
    .issue_group  (bc_issue_group),
    .issue_instr  (bc_issue_instr),
    .lane_map     (lane_map),
    .sent_valid   (bc_sent_valid),
    .sent_group   (bc_sent_group),
    .spine_valid  (bc_valid),
    .spine_lane_en(bc_lane_en),
    .spine_instr  (bc_instr)
  );

  // SKEW TRACKER
  logic [NUM_LANES-1:0] trk_start;
  logic [NUM_LANES-1:0] trk_hold;
  logic [6:0]           window;
  logic [1:0]           lanes_idle;
  logic [4:0]           start_count;

  tiu_skew_tracker u_skew_tracker (
    .clk        (clk),
    .rst        (core_rst[RST_CENTRE]),
    .trk_start  (trk_start),
    .trk_hold   (trk_hold),
    .sent_valid (bc_sent_valid),
    .sent_group (bc_sent_group),
    .lane_map   (lane_map),
    .window     (window),
    .map_clear  (map_clear),
    .grant      (grant),
    .slowest    (slowest),
    .lanes_idle (lanes_idle),
    .start_count(start_count)
  );

  // MEMORY PORT
  logic [NUM_PAIRS-1:0] mq_valid;
  logic [127:0]         mq_data [NUM_PAIRS];
  logic [NUM_PAIRS-1:0] mq_credit;
  logic [NUM_PAIRS-1:0] mr_valid;
  logic [127:0]         mr_data;
  logic [15:0]          mr_tag;
  logic                 return_error;

  tiu_mem_arbiter u_mem_arbiter (
    .clk           (clk),
    .rst_west      (core_rst[RST_MEMORY]),
    .rst_centre    (core_rst[RST_CENTRE]),
    .scan_en       (scan_en),
    .mq_valid      (mq_valid),
    .mq_data       (mq_data),
    .mq_credit     (mq_credit),
    .mr_valid      (mr_valid),
    .mr_data       (mr_data),
    .mr_tag        (mr_tag),
    .mem_req_valid (mem_req_valid),
    .mem_req_data  (mem_req_data),
    .mem_req_credit(mem_req_credit),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_credit(mem_rsp_credit),
    .return_error  (return_error)
  );

  // REGISTER PORT
  logic        core_req;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_reset;

  tiu_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .rst       (reg_rst),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .core_req  (core_req),
    .core_write(core_write),
    .core_addr (core_addr),
    .core_wdata(core_wdata),
    .core_ack  (core_ack),
    .core_rdata(core_rdata),
    .core_reset(core_reset)
  );

  tiu_csr u_csr (
    .clk          (clk),
    .rst          (core_rst[RST_CENTRE]),
    .core_req     (core_req),
    .core_write   (core_write),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .core_reset   (core_reset),
    .front_idle   (front_idle),
    .lanes_idle   (lanes_idle),
    .intake_pulse (accept_valid),
    .bcast_pulse  (bc_sent_valid),
    .uniform_pulse(u_done_valid),
    .start_count  (start_count),
    .return_error (return_error),
    .window       (window),
    .lane_map     (lane_map),
    .map_clear    (map_clear)
  );

  // PARTITIONS
  // Lane 2p+k is local lane k of u_pair<p>. With one lane a partition the odd
  // lanes are absent and their start pulses read 0.
  logic [NUM_LANES-1:0] pair_start;

  always_comb begin
    trk_start = '0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      trk_start[2*p +: M] = pair_start[2*p +: M];
    end
  end

  tiu_lane_pair u_pair0 (
    .clk       (clk),
    .rst_n     (pair_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0 +: 8]),
    .scan_out  (scan_out[0 +: 8]),
    .cfg_pair  (3'd0),
    .cfg_group (lane_map[0 +: M]),
    .bc_valid  (bc_valid),
    .bc_lane_en(bc_lane_en[0 +: M]),
    .bc_instr  (bc_instr),
    .trk_start (pair_start[0 +: M]),
    .trk_hold  (trk_hold[0 +: M]),
    .ur_valid  (ur_valid),
    .ur_group  (ur_group),
    .ur_reg    (ur_reg),
    .ur_data   (ur_data),
    .mq_valid  (mq_valid[0]),
    .mq_data   (mq_data[0]),
    .mq_credit (mq_credit[0]),
    .mr_valid  (mr_valid[0]),
    .mr_data   (mr_data),
    .mr_tag    (mr_tag)
  );

  tiu_lane_pair u_pair1 (
    .clk       (clk),
    .rst_n     (pair_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[8 +: 8]),
    .scan_out  (scan_out[8 +: 8]),
    .cfg_pair  (3'd1),
    .cfg_group (lane_map[2 +: M]),
    .bc_valid  (bc_valid),
    .bc_lane_en(bc_lane_en[2 +: M]),
    .bc_instr  (bc_instr),
    .trk_start (pair_start[2 +: M]),
    .trk_hold  (trk_hold[2 +: M]),
    .ur_valid  (ur_valid),
    .ur_group  (ur_group),
    .ur_reg    (ur_reg),
    .ur_data   (ur_data),
    .mq_valid  (mq_valid[1]),
    .mq_data   (mq_data[1]),
    .mq_credit (mq_credit[1]),
    .mr_valid  (mr_valid[1]),
    .mr_data   (mr_data),
    .mr_tag    (mr_tag)
  );

  tiu_lane_pair u_pair2 (
    .clk       (clk),
    .rst_n     (pair_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[16 +: 8]),
    .scan_out  (scan_out[16 +: 8]),
    .cfg_pair  (3'd2),
    .cfg_group (lane_map[4 +: M]),
    .bc_valid  (bc_valid),
    .bc_lane_en(bc_lane_en[4 +: M]),
    .bc_instr  (bc_instr),
    .trk_start (pair_start[4 +: M]),
    .trk_hold  (trk_hold[4 +: M]),
    .ur_valid  (ur_valid),
    .ur_group  (ur_group),
    .ur_reg    (ur_reg),
    .ur_data   (ur_data),
    .mq_valid  (mq_valid[2]),
    .mq_data   (mq_data[2]),
    .mq_credit (mq_credit[2]),
    .mr_valid  (mr_valid[2]),
    .mr_data   (mr_data),
    .mr_tag    (mr_tag)
  );

  tiu_lane_pair u_pair3 (
    .clk       (clk),
    .rst_n     (pair_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[24 +: 8]),
    .scan_out  (scan_out[24 +: 8]),
    .cfg_pair  (3'd3),
    .cfg_group (lane_map[6 +: M]),
    .bc_valid  (bc_valid),
    .bc_lane_en(bc_lane_en[6 +: M]),
    .bc_instr  (bc_instr),
    .trk_start (pair_start[6 +: M]),
    .trk_hold  (trk_hold[6 +: M]),
    .ur_valid  (ur_valid),
    .ur_group  (ur_group),
    .ur_reg    (ur_reg),
    .ur_data   (ur_data),
    .mq_valid  (mq_valid[3]),
    .mq_data   (mq_data[3]),
    .mq_credit (mq_credit[3]),
    .mr_valid  (mr_valid[3]),
    .mr_data   (mr_data),
    .mr_tag    (mr_tag)
  );

  tiu_lane_pair u_pair4 (
    .clk       (clk),
    .rst_n     (pair_rst_n[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[32 +: 8]),
    .scan_out  (scan_out[32 +: 8]),
    .cfg_pair  (3'd4),
    .cfg_group (lane_map[8 +: M]),
    .bc_valid  (bc_valid),
    .bc_lane_en(bc_lane_en[8 +: M]),
    .bc_instr  (bc_instr),
    .trk_start (pair_start[8 +: M]),
    .trk_hold  (trk_hold[8 +: M]),
    .ur_valid  (ur_valid),
    .ur_group  (ur_group),
    .ur_reg    (ur_reg),
    .ur_data   (ur_data),
    .mq_valid  (mq_valid[4]),
    .mq_data   (mq_data[4]),
    .mq_credit (mq_credit[4]),
    .mr_valid  (mr_valid[4]),
    .mr_data   (mr_data),
    .mr_tag    (mr_tag)
  );

  tiu_lane_pair u_pair5 (
    .clk       (clk),
    .rst_n     (pair_rst_n[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[40 +: 8]),
    .scan_out  (scan_out[40 +: 8]),
    .cfg_pair  (3'd5),
    .cfg_group (lane_map[10 +: M]),
    .bc_valid  (bc_valid),
    .bc_lane_en(bc_lane_en[10 +: M]),
    .bc_instr  (bc_instr),
    .trk_start (pair_start[10 +: M]),
    .trk_hold  (trk_hold[10 +: M]),
    .ur_valid  (ur_valid),
    .ur_group  (ur_group),
    .ur_reg    (ur_reg),
    .ur_data   (ur_data),
    .mq_valid  (mq_valid[5]),
    .mq_data   (mq_data[5]),
    .mq_credit (mq_credit[5]),
    .mr_valid  (mr_valid[5]),
    .mr_data   (mr_data),
    .mr_tag    (mr_tag)
  );

  tiu_lane_pair u_pair6 (
    .clk       (clk),
    .rst_n     (pair_rst_n[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[48 +: 8]),
    .scan_out  (scan_out[48 +: 8]),
    .cfg_pair  (3'd6),
    .cfg_group (lane_map[12 +: M]),
    .bc_valid  (bc_valid),
    .bc_lane_en(bc_lane_en[12 +: M]),
    .bc_instr  (bc_instr),
    .trk_start (pair_start[12 +: M]),
    .trk_hold  (trk_hold[12 +: M]),
    .ur_valid  (ur_valid),
    .ur_group  (ur_group),
    .ur_reg    (ur_reg),
    .ur_data   (ur_data),
    .mq_valid  (mq_valid[6]),
    .mq_data   (mq_data[6]),
    .mq_credit (mq_credit[6]),
    .mr_valid  (mr_valid[6]),
    .mr_data   (mr_data),
    .mr_tag    (mr_tag)
  );

  tiu_lane_pair u_pair7 (
    .clk       (clk),
    .rst_n     (pair_rst_n[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[56 +: 8]),
    .scan_out  (scan_out[56 +: 8]),
    .cfg_pair  (3'd7),
    .cfg_group (lane_map[14 +: M]),
    .bc_valid  (bc_valid),
    .bc_lane_en(bc_lane_en[14 +: M]),
    .bc_instr  (bc_instr),
    .trk_start (pair_start[14 +: M]),
    .trk_hold  (trk_hold[14 +: M]),
    .ur_valid  (ur_valid),
    .ur_group  (ur_group),
    .ur_reg    (ur_reg),
    .ur_data   (ur_data),
    .mq_valid  (mq_valid[7]),
    .mq_data   (mq_data[7]),
    .mq_credit (mq_credit[7]),
    .mr_valid  (mr_valid[7]),
    .mr_data   (mr_data),
    .mr_tag    (mr_tag)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched in the layout, so their outputs are tied here.
  assign scan_out[tiu_pkg::SCAN_CHAINS-1:64] = '0;

endmodule
