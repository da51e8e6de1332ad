// Memory port: request queues and round-robin arbiter, credits both ways, and the shared return bus.
module tiu_mem_arbiter #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                          clk,
  input  logic                          rst_west,
  input  logic                          rst_centre,
  input  logic                          scan_en,

  input  logic [tiu_pkg::NUM_PAIRS-1:0] mq_valid,
  input  logic [127:0]                  mq_data [tiu_pkg::NUM_PAIRS],
  output logic [tiu_pkg::NUM_PAIRS-1:0] mq_credit,

  output logic [tiu_pkg::NUM_PAIRS-1:0] mr_valid,
  output logic [127:0]                  mr_data,
  output logic [15:0]                   mr_tag,

  output logic                          mem_req_valid,
  output logic [127:0]                  mem_req_data,
  input  logic                          mem_req_credit,
  input  logic                          mem_rsp_valid,
  input  logic [127:0]                  mem_rsp_data,
  input  logic [15:0]                   mem_rsp_tag,
  output logic                          mem_rsp_credit,

  output logic                          return_error       // one pulse for each dropped return
);

  import tiu_pkg::*;

  localparam int WORD_W = M_TAG + TAG_W;                   // bits above the tag are zero
  localparam int PTR_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = PTR_W + 1;
  localparam int OUTSTANDING_W = 9;

  // A request credit comes back to the same entry six cycles after it was
  // sent (the partition's pin register, credit count and request register,
  // the queue write, the pick and the credit register), so six entries keep
  // one partition alone at a request a cycle.

  // REQUEST QUEUES
  logic [NUM_PAIRS-1:0] queue_valid;
  logic [WORD_W-1:0]    queue_head [NUM_PAIRS];
  logic [NUM_PAIRS-1:0] pop;

  for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_queue
    logic [PTR_W-1:0]   write_q;
    logic [PTR_W-1:0]   read_q;
    logic [COUNT_W-1:0] count_q;
    logic [COUNT_W-1:0] count_next;
    logic               nonempty_q;
    logic [COUNT_W-1:0] owed_q;
    logic               credit_q;
    logic [WORD_W-1:0]  entry_word [QUEUE_DEPTH];

    assign count_next = count_q + COUNT_W'(mq_valid[p]) - COUNT_W'(pop[p]);

    always_ff @(posedge clk) begin
      if (rst_centre) begin
        write_q <= '0;
        read_q <= '0;
        count_q <= '0;
        nonempty_q <= 1'b0;
        owed_q <= COUNT_W'(QUEUE_DEPTH);
        credit_q <= 1'b0;
      end else begin
        if (mq_valid[p]) begin
          write_q <= (write_q == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : write_q + PTR_W'(1);
        end
        if (pop[p]) begin
          read_q <= (read_q == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : read_q + PTR_W'(1);
        end
        count_q <= count_next;
        nonempty_q <= count_next != '0;
        owed_q <= owed_q - COUNT_W'(owed_q != '0) + COUNT_W'(pop[p]);
        credit_q <= owed_q != '0;
      end
    end

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic              entry_clk;
      logic [WORD_W-1:0] entry_q;

      tiu_clock_gate u_cg (
        .clk      (clk),
        .enable   ((mq_valid[p] & (write_q == PTR_W'(e))) | rst_centre),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= mq_data[p][WORD_W-1:0];
      end

      assign entry_word[e] = entry_q;
    end

    assign queue_valid[p] = nonempty_q;
    assign queue_head[p] = entry_word[read_q];
    assign mq_credit[p] = credit_q;
  end

  // REQUEST CREDITS FROM THE MEMORY
  logic       credit_in_q;                               // west edge
  logic       credit_spine_q;
  logic [7:0] credits_q;
  logic [7:0] credits_next;
  logic       has_credit_q;
  logic       pick;

  assign credits_next = credits_q - 8'(pick) + 8'(credit_spine_q);

  always_ff @(posedge clk) begin
    if (rst_west) begin
      credit_in_q <= 1'b0;
    end else begin
      credit_in_q <= mem_req_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_centre) begin
      credit_spine_q <= 1'b0;
      credits_q <= '0;
      has_credit_q <= 1'b0;
    end else begin
      credit_spine_q <= credit_in_q;
      credits_q <= credits_next;
      has_credit_q <= credits_next != '0;
    end
  end

  // ROUND ROBIN
  // The mask holds the partitions after the last winner. The lowest waiting
  // partition in the mask wins, else the lowest waiting one overall.
  logic [NUM_PAIRS-1:0] mask_q;
  logic [NUM_PAIRS-1:0] masked;
  logic [NUM_PAIRS-1:0] grant;
  logic [NUM_PAIRS-1:0] after_grant;
  logic                 any;

  function automatic logic [NUM_PAIRS-1:0] below(input logic [NUM_PAIRS-1:0] request);
    logic [NUM_PAIRS-1:0] seen;
    seen[0] = 1'b0;
    for (int p = 1; p < NUM_PAIRS; p++) begin
      seen[p] = seen[p-1] | request[p-1];
    end
    return seen;
  endfunction

  assign masked = queue_valid & mask_q;
  assign grant = (masked != '0) ? (masked & ~below(masked)) : (queue_valid & ~below(queue_valid));
  assign any = queue_valid != '0;
  assign pick = any & has_credit_q;
  assign pop = grant & {NUM_PAIRS{has_credit_q}};
  assign after_grant = below(grant);

  always_ff @(posedge clk) begin
    if (rst_centre) begin
      mask_q <= '0;
    end else if (pick) begin
      mask_q <= after_grant;
    end
  end

  logic [WORD_W-1:0] picked;

  always_comb begin
    picked = '0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      picked = picked | (queue_head[p] & {WORD_W{grant[p]}});
    end
  end

  // REQUEST PATH TO THE WEST EDGE
  logic              request_valid_q;
  logic [WORD_W-1:0] request_q;
  logic              out_valid_q;
  logic [WORD_W-1:0] out_q;
  logic              request_clk;
  logic              out_clk;

  always_ff @(posedge clk) begin
    if (rst_centre) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= pick;
    end
  end

  tiu_clock_gate u_request_cg (
    .clk      (clk),
    .enable   (pick | rst_centre),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_q <= picked;
  end

  always_ff @(posedge clk) begin
    if (rst_west) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= request_valid_q;
    end
  end

  tiu_clock_gate u_out_cg (
    .clk      (clk),
    .enable   (request_valid_q | rst_west),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= request_q;
  end

  assign mem_req_valid = out_valid_q;
  assign mem_req_data = {{(128 - WORD_W){1'b0}}, out_q};

  // RETURNS AT THE WEST EDGE
  // The return bus always accepts, so a return is passed on in the cycle after
  // it arrives and the eight credits never leave more than one waiting.
  logic          return_valid_q;
  logic [127:0]  return_data_q;
  logic [15:0]   return_tag_q;
  logic          return_clk;
  logic [3:0]    owed_q;
  logic          rsp_credit_q;

  always_ff @(posedge clk) begin
    if (rst_west) begin
      return_valid_q <= 1'b0;
      owed_q <= 4'(RSP_CREDITS);
      rsp_credit_q <= 1'b0;
    end else begin
      return_valid_q <= mem_rsp_valid;
      owed_q <= owed_q - 4'(owed_q != '0) + 4'(return_valid_q);
      rsp_credit_q <= owed_q != '0;
    end
  end

  tiu_clock_gate u_return_cg (
    .clk      (clk),
    .enable   (mem_rsp_valid | rst_west),
    .scan_en  (scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data_q <= mem_rsp_data;
    return_tag_q <= mem_rsp_tag;
  end

  assign mem_rsp_credit = rsp_credit_q;

  // LOADS IN FLIGHT
  logic [OUTSTANDING_W-1:0] outstanding_q [NUM_LANES];
  logic [3:0]               pick_lane;
  logic                     pick_load;
  logic [3:0]               return_lane;
  logic                     known;

  // A load is counted from the request register, a cycle after it wins,
  // which is still well before its return can arrive.
  assign pick_lane = request_q[M_TAG + 12 +: 4];
  assign pick_load = request_valid_q & !request_q[M_WRITE];
  assign return_lane = return_tag_q[15:12];
  assign known = outstanding_q[return_lane] != '0;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_outstanding
    logic up;
    logic down;

    assign up = pick_load & (pick_lane == 4'(l));
    assign down = return_valid_q & known & (return_lane == 4'(l));

    always_ff @(posedge clk) begin
      if (rst_centre) begin
        outstanding_q[l] <= '0;
      end else begin
        outstanding_q[l] <= outstanding_q[l] + OUTSTANDING_W'(up) - OUTSTANDING_W'(down);
      end
    end
  end

  // RETURN BUS
  logic [NUM_PAIRS-1:0] bus_valid_q;
  logic [127:0]         bus_data_q;
  logic [15:0]          bus_tag_q;
  logic                 error_q;
  logic                 bus_clk;

  always_ff @(posedge clk) begin
    if (rst_centre) begin
      bus_valid_q <= '0;
      error_q <= 1'b0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        bus_valid_q[p] <= return_valid_q & known & (return_lane[3:1] == 3'(p));
      end
      error_q <= return_valid_q & !known;
    end
  end

  tiu_clock_gate u_bus_cg (
    .clk      (clk),
    .enable   (return_valid_q | rst_centre),
    .scan_en  (scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data_q <= return_data_q;
    bus_tag_q <= return_tag_q;
  end

  assign mr_valid = bus_valid_q;
  assign mr_data = bus_data_q;
  assign mr_tag = bus_tag_q;
  assign return_error = error_q;

endmodule
