// Skew tracker: lane positions, the slowest lane of each group, window holds and broadcast grants.
module tiu_skew_tracker (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [tiu_pkg::NUM_LANES-1:0] trk_start,        // from the partition pins
  output logic [tiu_pkg::NUM_LANES-1:0] trk_hold,

  input  logic                          sent_valid,       // broadcast register
  input  logic                          sent_group,

  input  logic [tiu_pkg::NUM_LANES-1:0] lane_map,
  input  logic [6:0]                    window,           // 1 to 127
  input  logic                          map_clear,

  output logic [1:0]                    grant,
  output logic [8:0]                    slowest [2],
  output logic [1:0]                    lanes_idle,
  output logic [4:0]                    start_count       // lanes that started in one cycle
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

  // START PULSES
  logic [NUM_LANES-1:0] start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= '0;
    end else begin
      start_q <= trk_start & BUILT;
    end
  end

  // POSITIONS
  logic [POS_W-1:0] position_q [NUM_LANES];

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_position
    always_ff @(posedge clk) begin
      if (rst || map_clear) begin
        position_q[l] <= '0;
      end else if (start_q[l]) begin
        position_q[l] <= position_q[l] + POS_W'(1);
      end
    end
  end

  // GROUP MEMBERS
  logic [NUM_LANES-1:0] member [2];

  assign member[0] = BUILT & ~lane_map;
  assign member[1] = BUILT & lane_map;

  // SLOWEST POSITION AND BROADCAST COUNT
  // A position grows by at most one a cycle, so the slowest one does too: it
  // steps when no member still sits on it. That replaces a sixteen-way
  // minimum by equality compares.
  logic [POS_W-1:0] slowest_q [2];
  logic [POS_W-1:0] sent_q [2];
  logic [1:0]       grant_q;
  logic [1:0]       idle_q;

  logic [POS_W-1:0] threshold_q [2];
  logic [POS_W-1:0] threshold_less_q [2];

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic [NUM_LANES-1:0] at_slowest;
    logic                 sent;
    logic [POS_W-1:0]     sent_next;
    logic [POS_W-1:0]     backlog_q;
    logic                 room;

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
      assign at_slowest[l] = member[g][l] & (position_q[l] == slowest_q[g]);
    end

    assign sent = sent_valid & (sent_group == 1'(g));
    assign sent_next = sent_q[g] + POS_W'(sent);

    // Every member has a free buffer entry when the slowest one has. The
    // backlog register is taken against the slowest position of the cycle
    // before, so it can only read high, and the broadcast counted in this
    // cycle is added here.
    assign room = sent ? (backlog_q < POS_W'(IBUF_DEPTH - 1)) : (backlog_q < POS_W'(IBUF_DEPTH));

    always_ff @(posedge clk) begin
      if (rst || map_clear) begin
        slowest_q[g] <= '0;
        sent_q[g] <= '0;
        backlog_q <= '0;
        grant_q[g] <= 1'b0;
        idle_q[g] <= 1'b1;
      end else begin
        if (member[g] == '0) begin
          slowest_q[g] <= sent_q[g];
        end else if (at_slowest == '0) begin
          slowest_q[g] <= slowest_q[g] + POS_W'(1);
        end
        sent_q[g] <= sent_next;
        backlog_q <= sent_next - slowest_q[g];
        grant_q[g] <= !grant_q[g] & room;
        idle_q[g] <= (slowest_q[g] == sent_q[g]) & !sent;
      end
    end

    // Window thresholds, taken from the slowest position of the cycle before
    always_ff @(posedge clk) begin
      if (rst || map_clear) begin
        threshold_q[g] <= POS_W'(window);
        threshold_less_q[g] <= POS_W'(window) - POS_W'(1);
      end else begin
        threshold_q[g] <= slowest_q[g] + POS_W'(window);
        threshold_less_q[g] <= slowest_q[g] + POS_W'(window) - POS_W'(1);
      end
    end

    assign slowest[g] = slowest_q[g];
  end

  assign grant = grant_q;
  assign lanes_idle = idle_q;

  // WINDOW HOLDS
  // A lane is held once it leads the slowest member by the window, counting a
  // start in this cycle. The thresholds are a cycle older than the slowest
  // position, which can only hold a lane early.
  logic [NUM_LANES-1:0] hold_q;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_hold
    logic [POS_W-1:0] past_window;
    logic [POS_W-1:0] reach_window;

    assign past_window = position_q[l] - threshold_q[lane_map[l]];
    assign reach_window = position_q[l] - threshold_less_q[lane_map[l]];

    always_ff @(posedge clk) begin
      if (rst || map_clear) begin
        hold_q[l] <= 1'b0;
      end else begin
        hold_q[l] <= BUILT[l] & (start_q[l] ? !reach_window[POS_W-1] : !past_window[POS_W-1]);
      end
    end
  end

  assign trk_hold = hold_q;

  // START COUNT FOR THE COUNTERS
  logic [4:0] start_count_q;
  logic [4:0] start_sum;

  always_comb begin
    start_sum = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      start_sum = start_sum + 5'(start_q[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_count_q <= '0;
    end else begin
      start_count_q <= start_sum;
    end
  end

  assign start_count = start_count_q;

endmodule
