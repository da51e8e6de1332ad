// Shared expectations and settings of the top-level unit bench.
package tb_top_pkg;

  import tiu_pkg::*;

  typedef struct packed {
    logic [63:0]       instr;                 // as broadcast, with ua, ub, uc, ud filled
    logic              group;
    logic [3:0][31:0]  value;                 // uniform a, b, c and rd values that the lane must latch
  } lane_expect_t;

  typedef struct packed {
    logic        group;
    logic [4:0]  rd;
    logic [31:0] value;
  } uniform_expect_t;

  // EXPECTATIONS
  lane_expect_t    bc_expect [$];             // every lane instruction, in intake order
  lane_expect_t    lane_expect_0 [$];         // per group, in program order
  lane_expect_t    lane_expect_1 [$];
  uniform_expect_t ur_expect [$];

  // LANE MODEL
  int          lane_started [NUM_LANES];
  int          lane_delay [NUM_LANES];
  int          lane_gap = 32;
  int          window = 16;
  logic [15:0] lane_map = 16'hFF00;
  int          max_buffer;

  // MEMORY TRAFFIC
  bit          mem_traffic;
  int          mem_rate = 100;                // percent of cycles a partition tries to send
  logic [7:0]  mem_pairs = 8'hFF;            // partitions that send
  logic [80:0] sent_req [NUM_PAIRS][$];

  int          errors;
  int          checks;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  function automatic lane_expect_t lane_front(input logic group, input int index);
    if (group == 1'b0) begin
      return (index < lane_expect_0.size()) ? lane_expect_0[index] : '0;
    end
    return (index < lane_expect_1.size()) ? lane_expect_1[index] : '0;
  endfunction

  function automatic int lane_count(input logic group);
    return (group == 1'b0) ? lane_expect_0.size() : lane_expect_1.size();
  endfunction

  function automatic logic [31:0] memory_word(input logic [31:0] address);
    return {address[15:0] ^ 16'hA5C3, ~address[15:0]};
  endfunction

endpackage
