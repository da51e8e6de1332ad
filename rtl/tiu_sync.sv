// Two-flop synchronizer for one level signal entering the clock domain of clk.
module tiu_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  always_ff @(posedge clk) begin
    sync_stage1_q <= async_in;
    sync_stage2_q <= sync_stage1_q;
  end

  assign sync_out = sync_stage2_q;

endmodule
