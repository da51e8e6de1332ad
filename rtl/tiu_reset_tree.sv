// Reset pipelines that bring each clock domain into and out of reset at one edge.
module tiu_reset_tree #(
  parameter int CORE_COPIES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,
  output logic [tiu_pkg::NUM_PAIRS-1:0] pair_rst_n,   // third stage, registered again in each partition
  output logic [CORE_COPIES-1:0]        core_rst,     // fourth stage, active high
  output logic                          reg_rst       // second stage, active high
);

  import tiu_pkg::*;

  // CORE DOMAIN
  logic                 sample_n_q;                   // west edge
  logic                 spine_n_q;
  logic [NUM_PAIRS-1:0] pair_n_q;
  logic                 top_n_q;
  logic [CORE_COPIES-1:0] core_q;

  always_ff @(posedge clk) begin
    sample_n_q <= rst_n;
    spine_n_q <= sample_n_q;
    pair_n_q <= {NUM_PAIRS{spine_n_q}};
    top_n_q <= spine_n_q;
    core_q <= {CORE_COPIES{~top_n_q}};
  end

  assign pair_rst_n = pair_n_q;
  assign core_rst = core_q;

  // REGISTER-PORT DOMAIN
  logic reg_sample_n_q;
  logic reg_q;

  always_ff @(posedge reg_clk) begin
    reg_sample_n_q <= reg_rst_n;
    reg_q <= ~reg_sample_n_q;
  end

  assign reg_rst = reg_q;

endmodule
