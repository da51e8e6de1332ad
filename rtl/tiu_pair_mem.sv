// Memory merge of a partition: lane requests onto one credited channel, returns to their lane.
module tiu_pair_mem #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [2:0]          pair_id,

  // lane request queues
  input  logic [LANES-1:0]    rq_valid,
  input  logic [LANES*32-1:0] rq_addr,
  input  logic [LANES*32-1:0] rq_data,
  input  logic [LANES-1:0]    rq_store,
  input  logic [LANES*5-1:0]  rq_thread,
  input  logic [LANES*5-1:0]  rq_rd,
  output logic [LANES-1:0]    rq_pop,

  // request channel, to the pin registers
  input  logic                credit,
  output logic                req_valid,
  output logic [127:0]        req_data,

  // return bus, from the pin registers
  input  logic                rsp_valid,
  input  logic [127:0]        rsp_data,
  input  logic [15:0]         rsp_tag,
  output logic [LANES-1:0]    ret_valid,
  output logic [4:0]          ret_thread,
  output logic [4:0]          ret_rd,
  output logic [31:0]         ret_word
);

  import tiu_pkg::*;

  // CREDITS
  logic [7:0] credits_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= '0;
    end else begin
      credits_q <= credits_q + 8'(credit) - 8'(req_valid);
    end
  end

  // LANE CHOICE
  // Round robin between the lanes. Each lane's own queue keeps its order.
  logic             last_q;
  logic [LANES-1:0] pick;

  always_comb begin
    pick = '0;
    if (credits_q != 8'd0) begin
      if (LANES == 1) begin
        pick[0] = rq_valid[0];
      end else if (rq_valid[0] && (!rq_valid[LANES-1] || last_q)) begin
        pick[0] = 1'b1;
      end else if (rq_valid[LANES-1]) begin
        pick[LANES-1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= 1'b0;
    end else if (|pick) begin
      last_q <= pick[LANES-1];
    end
  end

  assign rq_pop = pick;
  assign req_valid = |pick;

  // REQUEST WORD
  logic       lane;
  logic [3:0] lane_number;
  logic [31:0] addr;

  assign lane = (LANES == 1) ? 1'b0 : pick[LANES-1];
  assign lane_number = {pair_id, lane};
  assign addr = rq_addr[lane*32 +: 32];

  always_comb begin
    req_data = '0;
    req_data[M_ADDR +: 32] = addr;
    req_data[M_DATA +: 32] = rq_data[lane*32 +: 32];
    req_data[M_WRITE] = rq_store[lane];
    req_data[M_TAG +: 16] = {lane_number, rq_thread[lane*5 +: 5], rq_rd[lane*5 +: 5], addr[3:2]};
  end

  // RETURNS
  logic rsp_lane;

  assign rsp_lane = (LANES == 1) ? 1'b0 : rsp_tag[12];

  for (genvar k = 0; k < LANES; k++) begin : g_ret
    assign ret_valid[k] = rsp_valid && rsp_lane == 1'(k);
  end

  assign ret_thread = rsp_tag[11:7];
  assign ret_rd = rsp_tag[6:2];
  assign ret_word = rsp_data[rsp_tag[1:0]*32 +: 32];

  // INVARIANTS
  // Checked only from the first reset on, because the state before it is
  // arbitrary (a gate-level run of the top starts from random values).
  logic checking_q = 1'b0;

  always_ff @(posedge clk) begin
    checking_q <= checking_q || rst;
    if (checking_q && !rst) begin
      assert (!(credit && credits_q == 8'hFF && !req_valid))
        else $error("request credit count overflow");
    end
  end

endmodule
