// Broadcast register and spine register that carry lane instructions to the partitions.
module tiu_broadcast (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          issue,
  input  logic                          issue_group,
  input  logic [63:0]                   issue_instr,
  input  logic [tiu_pkg::NUM_LANES-1:0] lane_map,

  output logic                          sent_valid,
  output logic                          sent_group,

  output logic                          spine_valid,
  output logic [tiu_pkg::NUM_LANES-1:0] spine_lane_en,
  output logic [63:0]                   spine_instr
);

  import tiu_pkg::*;

  function automatic logic [NUM_LANES-1:0] lanes_built();
    logic [NUM_LANES-1:0] built;
    for (int l = 0; l < NUM_LANES; l++) begin
      built[l] = (l % 2) < LANES_PER_PAIR;
    end
    return built;
  endfunction

  localparam logic [NUM_LANES-1:0] BUILT = lanes_built();

  // BROADCAST REGISTER
  logic                 valid_q;
  logic                 group_q;
  logic [NUM_LANES-1:0] lane_en_q;
  logic [63:0]          instr_q;
  logic                 bc_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= issue;
    end
  end

  tiu_clock_gate u_bc_cg (
    .clk      (clk),
    .enable   (issue | rst),
    .scan_en  (scan_en),
    .gated_clk(bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    if (rst) begin
      lane_en_q <= '0;
    end else begin
      lane_en_q <= BUILT & ~(lane_map ^ {NUM_LANES{issue_group}});
    end
  end

  always_ff @(posedge bc_clk) begin
    group_q <= issue_group;
    instr_q <= issue_instr;
  end

  assign sent_valid = valid_q;
  assign sent_group = group_q;

  // SPINE REGISTER
  logic                 spine_valid_q;
  logic [NUM_LANES-1:0] spine_lane_en_q;
  logic [63:0]          spine_instr_q;
  logic                 spine_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_valid_q <= 1'b0;
    end else begin
      spine_valid_q <= valid_q;
    end
  end

  tiu_clock_gate u_spine_cg (
    .clk      (clk),
    .enable   (valid_q | rst),
    .scan_en  (scan_en),
    .gated_clk(spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    if (rst) begin
      spine_lane_en_q <= '0;
    end else begin
      spine_lane_en_q <= lane_en_q;
    end
  end

  always_ff @(posedge spine_clk) begin
    spine_instr_q <= instr_q;
  end

  assign spine_valid = spine_valid_q;
  assign spine_lane_en = spine_lane_en_q;
  assign spine_instr = spine_instr_q;

endmodule
