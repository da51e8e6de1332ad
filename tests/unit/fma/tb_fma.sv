// Self-checking unit testbench of tiu_fma driven by generated vectors.
module tb_fma;

  import tiu_pkg::*;

  localparam int TAG_W = 8;
  localparam int MAX_VECTORS = 1 << 18;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic [5:0]       in_op = '0;
  logic [31:0]      in_a = '0;
  logic [31:0]      in_b = '0;
  logic [31:0]      in_c = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic             out_valid;
  logic [31:0]      out_data;
  logic             out_flag;
  logic [TAG_W-1:0] out_tag;

  tiu_fma #(.TAG_W(TAG_W)) dut (.*);

  always #5 clk = ~clk;

  // VECTORS
  // op, a, b, c, expected data, then check bits {data, flag} and the flag.
  logic [143:0] vectors [MAX_VECTORS];
  int           vector_count;

  // SCOREBOARD
  int issued_index [$];
  int issued_cycle [$];
  int cycle = 0;
  int checked = 0;
  int errors = 0;
  int dropped = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    if (!rst && ($isunknown(out_valid) || $isunknown(out_tag))) begin
      report_error("out_valid or out_tag unknown after reset");
    end
    if (!rst) begin
      if (out_valid) begin
        if (issued_index.size() == 0) begin
          report_error("out_valid with nothing issued");
        end else begin
          int index;
          int when;
          logic [143:0] v;
          index = issued_index.pop_front();
          when = issued_cycle.pop_front();
          v = vectors[index];
          if (cycle - when != FMA_LATENCY) begin
            report_error($sformatf("vector %0d: latency %0d", index, cycle - when));
          end
          if (out_tag != index[TAG_W-1:0]) begin
            report_error($sformatf("vector %0d: tag %02h", index, out_tag));
          end
          if (v[2] && out_data !== v[39:8]) begin
            report_error($sformatf("vector %0d: op %02h a %08h b %08h c %08h gave %08h, expected %08h",
                                   index, v[143:136], v[135:104], v[103:72], v[71:40], out_data, v[39:8]));
          end
          if (v[1] && out_flag !== v[0]) begin
            report_error($sformatf("vector %0d: op %02h a %08h b %08h flag %b, expected %b",
                                   index, v[143:136], v[135:104], v[103:72], out_flag, v[0]));
          end
          checked++;
        end
      end else if (issued_index.size() != 0 && cycle - issued_cycle[0] > FMA_LATENCY) begin
        report_error($sformatf("vector %0d: no result", issued_index[0]));
        void'(issued_index.pop_front());
        void'(issued_cycle.pop_front());
      end
    end
  end

  // STIMULUS
  // Back-to-back issue with short random gaps, and one reset in mid-traffic.
  initial begin
    string path;
    int seed;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/fma/vectors.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh(path, vectors);
    vector_count = int'(vectors[0]);
    if (vector_count <= 0 || vector_count >= MAX_VECTORS) begin
      $fatal(1, "no vectors read from %s", path);
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int i = 1; i <= vector_count; i++) begin
      @(negedge clk);
      in_valid = 1'b1;
      {in_op, in_a, in_b, in_c} = {vectors[i][141:136], vectors[i][135:40]};
      in_tag = i[TAG_W-1:0];
      issued_index.push_back(i);
      issued_cycle.push_back(cycle);
      if ($urandom(seed + i) % 8 == 0) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_op = 6'($urandom);
        in_a = $urandom;
      end
      if (i == vector_count / 2) begin
        // Reset with operations in flight: none of them may come out, and
        // the next operation issues in the first cycle after reset.
        @(negedge clk);
        in_valid = 1'b0;
        dropped += issued_index.size();
        issued_index = {};
        issued_cycle = {};
        rst = 1'b1;
        repeat (2) @(negedge clk);
        rst = 1'b0;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (FMA_LATENCY + 2) @(posedge clk);

    if (issued_index.size() != 0) begin
      report_error($sformatf("%0d results missing", issued_index.size()));
    end
    if (checked + dropped != vector_count || dropped == 0) begin
      report_error($sformatf("checked %0d and dropped %0d of %0d", checked, dropped, vector_count));
    end
    if (errors != 0) begin
      $display("FAIL tb_fma: %0d errors in %0d vectors", errors, vector_count);
      $error("tb_fma failed");
    end else begin
      $display("PASS tb_fma: %0d vectors checked, %0d dropped by reset", checked, dropped);
    end
    $finish;
  end

endmodule
