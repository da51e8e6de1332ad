// Instruction intake from the west edge to the landing buffer at the centre of the spine.
module tiu_intake #(
  parameter int LANDING_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_west,
  input  logic        rst_centre,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_instr,
  input  logic        in_group,

  output logic        landing_valid,
  output logic [63:0] landing_instr,
  output logic        landing_group,
  input  logic        landing_pop,

  output logic        accept_valid,          // one instruction taken, seen at the centre
  output logic        accept_group
);

  localparam int PTR_W = $clog2(LANDING_DEPTH);
  localparam int COUNT_W = PTR_W + 1;

  // SKID BUFFER
  logic        ready_q;
  logic        accept;
  logic [1:0]  skid_count_q;
  logic        skid_wr_q;
  logic        skid_rd_q;
  logic [64:0] skid_word [2];
  logic        send;
  logic [COUNT_W-1:0] credit_q;
  logic        credit_back;

  assign accept = in_valid & ready_q;
  assign send = (skid_count_q != 2'd0) & (credit_q != '0);
  assign in_ready = ready_q;

  always_ff @(posedge clk) begin
    if (rst_west) begin
      ready_q <= 1'b0;
      skid_count_q <= 2'd0;
      skid_wr_q <= 1'b0;
      skid_rd_q <= 1'b0;
      credit_q <= COUNT_W'(LANDING_DEPTH);
    end else begin
      ready_q <= (skid_count_q + 2'(accept) - 2'(send)) < 2'd2;
      skid_count_q <= skid_count_q + 2'(accept) - 2'(send);
      skid_wr_q <= skid_wr_q ^ accept;
      skid_rd_q <= skid_rd_q ^ send;
      credit_q <= credit_q - COUNT_W'(send) + COUNT_W'(credit_back);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic        entry_clk;
    logic [64:0] entry_q;

    tiu_clock_gate u_cg (
      .clk      (clk),
      .enable   ((accept & (skid_wr_q == 1'(e))) | rst_west),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {in_group, in_instr};
    end

    assign skid_word[e] = entry_q;
  end

  // SPINE REGISTERS
  logic        spine1_valid_q;
  logic        spine2_valid_q;
  logic [64:0] spine1_q;
  logic [64:0] spine2_q;
  logic        spine1_clk;
  logic        spine2_clk;

  always_ff @(posedge clk) begin
    if (rst_west) begin
      spine1_valid_q <= 1'b0;
    end else begin
      spine1_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_centre) begin
      spine2_valid_q <= 1'b0;
    end else begin
      spine2_valid_q <= spine1_valid_q;
    end
  end

  tiu_clock_gate u_spine1_cg (
    .clk      (clk),
    .enable   (send | rst_west),
    .scan_en  (scan_en),
    .gated_clk(spine1_clk)
  );

  always_ff @(posedge spine1_clk) begin
    spine1_q <= skid_word[skid_rd_q];
  end

  tiu_clock_gate u_spine2_cg (
    .clk      (clk),
    .enable   (spine1_valid_q | rst_centre),
    .scan_en  (scan_en),
    .gated_clk(spine2_clk)
  );

  always_ff @(posedge spine2_clk) begin
    spine2_q <= spine1_q;
  end

  // LANDING BUFFER
  logic [PTR_W-1:0]   landing_wr_q;
  logic [PTR_W-1:0]   landing_rd_q;
  logic [COUNT_W-1:0] landing_count_q;
  logic [64:0]        landing_word [LANDING_DEPTH];

  always_ff @(posedge clk) begin
    if (rst_centre) begin
      landing_wr_q <= '0;
      landing_rd_q <= '0;
      landing_count_q <= '0;
    end else begin
      landing_wr_q <= landing_wr_q + PTR_W'(spine2_valid_q);
      landing_rd_q <= landing_rd_q + PTR_W'(landing_pop);
      landing_count_q <= landing_count_q + COUNT_W'(spine2_valid_q) - COUNT_W'(landing_pop);
    end
  end

  for (genvar e = 0; e < LANDING_DEPTH; e++) begin : g_landing
    logic        entry_clk;
    logic [64:0] entry_q;

    tiu_clock_gate u_cg (
      .clk      (clk),
      .enable   ((spine2_valid_q & (landing_wr_q == PTR_W'(e))) | rst_centre),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= spine2_q;
    end

    assign landing_word[e] = entry_q;
  end

  assign landing_valid = landing_count_q != '0;
  assign {landing_group, landing_instr} = landing_word[landing_rd_q];

  // CREDITS BACK TO THE WEST EDGE
  logic credit1_q;
  logic credit2_q;

  always_ff @(posedge clk) begin
    if (rst_centre) begin
      credit1_q <= 1'b0;
    end else begin
      credit1_q <= landing_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_west) begin
      credit2_q <= 1'b0;
    end else begin
      credit2_q <= credit1_q;
    end
  end

  assign credit_back = credit2_q;

  // ACCEPT PULSES TO THE CENTRE
  logic [2:0] accept_valid_q;
  logic [2:0] accept_group_q;

  always_ff @(posedge clk) begin
    if (rst_west) begin
      accept_valid_q[1:0] <= 2'b00;
    end else begin
      accept_valid_q[1:0] <= {accept_valid_q[0], accept};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_centre) begin
      accept_valid_q[2] <= 1'b0;
    end else begin
      accept_valid_q[2] <= accept_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    accept_group_q <= {accept_group_q[1:0], in_group};
  end

  assign accept_valid = accept_valid_q[2];
  assign accept_group = accept_group_q[2];

endmodule
