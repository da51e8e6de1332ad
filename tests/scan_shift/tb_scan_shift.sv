// Scan shift bench for every chain of a stitched netlist.
`timescale 1ns/10ps

module tb_scan_shift;

  import scan_shift_chains::*;

  localparam real PERIOD = 10.0;                // shift clock, ns

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[port]) begin
      result = (LENGTH[port] > result) ? LENGTH[port] : result;
    end
    return result;
  endfunction

  localparam int LONGEST = longest();
  localparam int CYCLES = LONGEST + PATTERN + 32;   // room to find a chain that runs long

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  always #(PERIOD / 2) clk = !clk;

  scan_dut dut (.*);

  // PATTERN
  // Each port gets its own 16-bit LFSR sequence, so that a chain that is one
  // flop long or short, or fed from another port, does not line up.
  bit   sent [PORTS][CYCLES];
  logic seen [PORTS][CYCLES];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      automatic logic [15:0] state = 16'hACE1 ^ 16'(port * 16'h9E37);
      if (state == '0) state = 16'h1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        sent[port][cycle] = state[0];
        state = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0);
      end
    end
  end

  // SHIFT
  // scan_in changes and scan_out is read at the falling edge, half a cycle
  // from the edges at which the flops capture.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int port = 0; port < PORTS; port++) begin
        seen[port][cycle] = scan_out[port];
        scan_in[port] = sent[port][cycle];
      end
    end
    @(negedge clk);
    judge();
    $finish;
  end

  // RESULT
  // Bit b leaves after LENGTH edges: the value read before edge c is the one
  // sent for edge c - LENGTH.
  function automatic int lined_up(int port, int delay, bit invert);
    int count = 0;
    for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
      if (seen[port][bit_index + delay] === (sent[port][bit_index] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic judge();
    int failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      bit invert = LENGTH[port] % 2;
      int good = lined_up(port, LENGTH[port], invert);
      int unknown = 0;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        unknown += $isunknown(seen[port][bit_index + LENGTH[port]]);
      end
      if (good == PATTERN) begin
        $display("CHAIN %0d length %0d: %0d of %0d bits out as expected", port, LENGTH[port], good, PATTERN);
        continue;
      end
      failed++;
      $display("MISMATCH chain %0d length %0d: %0d of %0d bits as expected, %0d unknown",
               port, LENGTH[port], good, PATTERN, unknown);

      // Where the pattern does come out, if it does at all
      for (int delay = 1; delay + PATTERN <= CYCLES; delay++) begin
        for (int flip = 0; flip < 2; flip++) begin
          if (lined_up(port, delay, flip[0]) == PATTERN) begin
            $display("MISMATCH chain %0d comes out after %0d edges%s", port, delay, flip ? ", inverted" : "");
          end
        end
      end
    end
    if (failed > 0) begin
      $error("SCAN_SHIFT FAIL: %0d of %0d chains", failed, PORTS);
    end else begin
      $display("SCAN_SHIFT PASS: %0d chains, longest %0d", PORTS, LONGEST);
    end
  endtask

endmodule
