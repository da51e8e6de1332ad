--- a/rtl/tiu_broadcast.sv
+++ b/rtl/tiu_broadcast.sv
@@ -51,16 +51,19 @@
     .gated_clk(bc_clk)
   );
 
+  // The group is reset with the lane enables, so that four-state runs never
+  // see it unknown. Its readers also qualify it with sent_valid.
   always_ff @(posedge bc_clk) begin
     if (rst) begin
       lane_en_q <= '0;
+      group_q <= 1'b0;
     end else begin
       lane_en_q <= BUILT & ~(lane_map ^ {NUM_LANES{issue_group}});
+      group_q <= issue_group;
     end
   end
 
   always_ff @(posedge bc_clk) begin
-    group_q <= issue_group;
     instr_q <= issue_instr;
   end
 
--- a/rtl/tiu_mem_arbiter.sv
+++ b/rtl/tiu_mem_arbiter.sv
@@ -52,6 +52,8 @@
     logic [COUNT_W-1:0] owed_q;
     logic               credit_q;
     logic [WORD_W-1:0]  entry_word [QUEUE_DEPTH];
+    logic [PTR_W-1:0]   head_index;
+    logic [WORD_W-1:0]  head_word;
 
     assign count_next = count_q + COUNT_W'(mq_valid[p]) - COUNT_W'(pop[p]);
 
@@ -96,7 +98,20 @@
     end
 
     assign queue_valid[p] = nonempty_q;
-    assign queue_head[p] = entry_word[read_q];
+    // The pointer wraps after entry 5, so codes 6 and 7 never occur. They
+    // read entries 2 and 3, as bit 2 is looked at only where bit 1 is low.
+    assign head_index = read_q[1] ? {1'b0, read_q[1:0]} : read_q;
+
+    always_comb begin
+      head_word = entry_word[0];
+      for (int e = 1; e < QUEUE_DEPTH; e++) begin
+        if (head_index == PTR_W'(e)) begin
+          head_word = entry_word[e];
+        end
+      end
+    end
+
+    assign queue_head[p] = head_word;
     assign mq_credit[p] = credit_q;
   end
 
--- a/rtl/tiu_scalar.sv
+++ b/rtl/tiu_scalar.sv
@@ -40,10 +40,10 @@
   // SCOREBOARD
   // One entry for every cycle between the operand register and the result
   // register, so a write in flight is found whatever the unit's latency.
-  logic             pend_valid_q [STAGES];
+  logic [STAGES-1:0]      pend_valid_q;     // packed, so that bit s is stage s
   logic [STAGES-1:0][5:0] pend_reg_q;       // {group, register}
 
-  function automatic logic busy(input logic valid [STAGES], input logic [STAGES-1:0][5:0] dest,
+  function automatic logic busy(input logic [STAGES-1:0] valid, input logic [STAGES-1:0][5:0] dest,
                                 input logic group, input logic [4:0] x);
     logic hit;
     hit = 1'b0;
--- a/rtl/tiu_skew_tracker.sv
+++ b/rtl/tiu_skew_tracker.sv
@@ -155,16 +155,33 @@
   assign trk_hold = hold_q;
 
   // START COUNT FOR THE COUNTERS
+  // The starts are summed in pairs, then pairs of sums, and so on. The
+  // register match of sign-off could not prove three bits of the running sum
+  // against the adder tree of synthesis, and proves this form.
+  localparam int SUM_LEVELS = $clog2(NUM_LANES);
+
   logic [4:0] start_count_q;
   logic [4:0] start_sum;
+  logic [4:0] level_sum [SUM_LEVELS+1][NUM_LANES];
 
   always_comb begin
-    start_sum = '0;
+    for (int k = 0; k <= SUM_LEVELS; k++) begin
+      for (int i = 0; i < NUM_LANES; i++) begin
+        level_sum[k][i] = '0;
+      end
+    end
     for (int l = 0; l < NUM_LANES; l++) begin
-      start_sum = start_sum + 5'(start_q[l]);
+      level_sum[0][l] = 5'(start_q[l]);
+    end
+    for (int k = 1; k <= SUM_LEVELS; k++) begin
+      for (int i = 0; i < (NUM_LANES >> k); i++) begin
+        level_sum[k][i] = level_sum[k-1][2*i] + level_sum[k-1][2*i+1];
+      end
     end
   end
 
+  assign start_sum = level_sum[SUM_LEVELS][0];
+
   always_ff @(posedge clk) begin
     if (rst) begin
       start_count_q <= '0;
--- a/rtl/tiu_uniformity.sv
+++ b/rtl/tiu_uniformity.sv
@@ -206,7 +206,7 @@
   end
 
   // HAZARD RECORDS
-  logic        record_valid_q [2][32];
+  logic [31:0] record_valid_q [2];         // a packed word of registers a group
   logic [31:0][8:0] record_seq_q [2];
   logic [8:0]  seq_q [2];
   logic [3:0]  l_touch;
