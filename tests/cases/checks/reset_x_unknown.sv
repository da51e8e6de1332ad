// Stand-in for the top whose in_ready flop and one partition's request flop have no reset.
module tiu_lane_pair #(
  parameter bit RESET_REQUEST = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  cfg_group,
  input  logic        bc_valid,
  input  logic [1:0]  bc_lane_en,
  input  logic [63:0] bc_instr,
  input  logic [1:0]  trk_hold,
  input  logic        ur_valid,
  input  logic        mq_credit,
  input  logic        mr_valid,
  output logic [1:0]  trk_start,
  output logic        mq_valid
);

  always_ff @(posedge clk) begin
    trk_start <= '0;
    if (RESET_REQUEST && !rst_n) begin
      mq_valid <= 1'b0;
    end
  end

endmodule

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
  input  logic [72:0]  scan_in,
  output logic [72:0]  scan_out
);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_ready <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    reg_ack <= reg_rst_n && reg_req;
  end

  assign mem_req_valid = 1'b0;
  assign mem_req_data = '0;
  assign mem_rsp_credit = rst_n;
  assign reg_rdata = '0;
  assign scan_out = '0;

  tiu_lane_pair u_pair0 (.clk(clk), .rst_n(rst_n), .cfg_group(2'b00), .bc_valid(1'b0), .bc_lane_en(2'b00),
                .bc_instr('0), .trk_hold(2'b00), .ur_valid(1'b0), .mq_credit(1'b0), .mr_valid(1'b0),
                .trk_start(), .mq_valid());
  tiu_lane_pair u_pair1 (.clk(clk), .rst_n(rst_n), .cfg_group(2'b00), .bc_valid(1'b0), .bc_lane_en(2'b00),
                .bc_instr('0), .trk_hold(2'b00), .ur_valid(1'b0), .mq_credit(1'b0), .mr_valid(1'b0),
                .trk_start(), .mq_valid());
  tiu_lane_pair u_pair2 (.clk(clk), .rst_n(rst_n), .cfg_group(2'b00), .bc_valid(1'b0), .bc_lane_en(2'b00),
                .bc_instr('0), .trk_hold(2'b00), .ur_valid(1'b0), .mq_credit(1'b0), .mr_valid(1'b0),
                .trk_start(), .mq_valid());
  tiu_lane_pair #(.RESET_REQUEST(1'b0)) u_pair3 (.clk(clk), .rst_n(rst_n), .cfg_group(2'b00), .bc_valid(1'b0),
                .bc_lane_en(2'b00), .bc_instr('0), .trk_hold(2'b00), .ur_valid(1'b0), .mq_credit(1'b0),
                .mr_valid(1'b0), .trk_start(), .mq_valid());
  tiu_lane_pair u_pair4 (.clk(clk), .rst_n(rst_n), .cfg_group(2'b00), .bc_valid(1'b0), .bc_lane_en(2'b00),
                .bc_instr('0), .trk_hold(2'b00), .ur_valid(1'b0), .mq_credit(1'b0), .mr_valid(1'b0),
                .trk_start(), .mq_valid());
  tiu_lane_pair u_pair5 (.clk(clk), .rst_n(rst_n), .cfg_group(2'b00), .bc_valid(1'b0), .bc_lane_en(2'b00),
                .bc_instr('0), .trk_hold(2'b00), .ur_valid(1'b0), .mq_credit(1'b0), .mr_valid(1'b0),
                .trk_start(), .mq_valid());
  tiu_lane_pair u_pair6 (.clk(clk), .rst_n(rst_n), .cfg_group(2'b00), .bc_valid(1'b0), .bc_lane_en(2'b00),
                .bc_instr('0), .trk_hold(2'b00), .ur_valid(1'b0), .mq_credit(1'b0), .mr_valid(1'b0),
                .trk_start(), .mq_valid());
  tiu_lane_pair u_pair7 (.clk(clk), .rst_n(rst_n), .cfg_group(2'b00), .bc_valid(1'b0), .bc_lane_en(2'b00),
                .bc_instr('0), .trk_hold(2'b00), .ur_valid(1'b0), .mq_credit(1'b0), .mr_valid(1'b0),
                .trk_start(), .mq_valid());

endmodule
