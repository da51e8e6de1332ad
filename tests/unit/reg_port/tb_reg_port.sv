// Self-checking unit bench of the register port and register block from any power-up state through both resets.
`timescale 1ps/1ps

module tb_reg_port;

  import tiu_pkg::*;

  // TIMING
  localparam int REG_PERIOD = 5000;
  localparam int CLK_PERIODS [2] = '{909, 833};
  localparam int CORE_FIRST_GAP = 20;           // reg_clk cycles from rst_n high to reg_rst_n low
  localparam int ACK_LIMIT = 100;               // reg_clk cycles a host waits on reg_ack
  localparam int REPORT_LIMIT = 20;

  // ORDERS OF THE RESETS
  localparam int CORE_FIRST = 0;
  localparam int TOGETHER = 1;
  localparam int ANY_ORDER = 2;

  // Encodings of two handshake states, and the core's reset copy of the register block
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RETRY = 2'd2;
  localparam int RST_CENTRE = 2;

  localparam logic [15:0] BUILT = (LANES_PER_PAIR == 2) ? 16'hFFFF : 16'h5555;

  // Reset values of the Interface's register table, and one unlisted address
  localparam int REGISTER_COUNT = 11;
  localparam logic [7:0] ADDRESSES [REGISTER_COUNT] = '{
    8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h05
  };
  localparam string NAMES [REGISTER_COUNT] = '{
    "ID", "CONFIG", "WINDOW", "GROUP_MAP", "STATUS", "MEASURE", "CNT_INTAKE", "CNT_BCAST", "CNT_UNIFORM",
    "CNT_START", "unlisted 0x05"
  };
  localparam logic [31:0] RESET_VALUES [REGISTER_COUNT] = '{
    32'h5449_0001, 32'(NUM_PAIRS * LANES_PER_PAIR), 32'd16, 32'(16'hFF00 & BUILT), 32'h3, 32'd0, 32'd0,
    32'd0, 32'd0, 32'd0, 32'd0
  };

  // Held fields left in the register side
  localparam logic [7:0] HELD_ADDRESSES [5] = '{8'h03, 8'h02, 8'h08, 8'h04, 8'h00};
  localparam logic [31:0] HELD_DATA [4] = '{32'h0000_00F0, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0301};

  // CLOCKS
  // Each power-up stops both clocks, loads the flops and starts the clocks
  // again at their own phase. A clock of an earlier power-up sees the epoch
  // change and ends without touching its net.
  logic   clk = 1'b0;
  logic   reg_clk = 1'b0;
  int     clk_period = CLK_PERIODS[0];
  longint clk_start;
  longint reg_start;
  int     epoch = 0;

  task automatic drive_clk(input int run, input longint first);
    #(first);
    while (run == epoch) begin
      clk = 1'b1;
      #(clk_period - clk_period / 2);
      if (run != epoch) break;
      clk = 1'b0;
      #(clk_period / 2);
    end
  endtask

  task automatic drive_reg_clk(input int run, input longint first);
    #(first);
    while (run == epoch) begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      if (run != epoch) break;
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  endtask

  task automatic start_clocks(input longint clk_phase, input longint reg_phase);
    epoch++;
    clk_start = $time + clk_phase;
    reg_start = $time + reg_phase;
    fork
      drive_clk(epoch, clk_phase);
      drive_reg_clk(epoch, reg_phase);
    join_none
  endtask

  task automatic stop_clocks();
    epoch++;
    clk = 1'b0;
    reg_clk = 1'b0;
  endtask

  function automatic bit at_clk_edge(input longint moment);
    return (moment >= clk_start) && ((moment - clk_start) % clk_period == 0);
  endfunction

  function automatic bit at_reg_clk_edge(input longint moment);
    return (moment >= reg_start) && ((moment - reg_start) % REG_PERIOD == 0);
  endfunction

  // DUT
  logic                 rst_n = 1'b1;
  logic                 reg_rst_n = 1'b1;
  logic                 reg_req = 1'b0;
  logic                 reg_write = 1'b0;
  logic [7:0]           reg_addr = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic [NUM_PAIRS-1:0] pair_rst_n;
  logic [3:0]           core_rst;
  logic                 reg_rst;
  logic                 core_req;
  logic                 core_write;
  logic [7:0]           core_addr;
  logic [31:0]          core_wdata;
  logic                 core_ack;
  logic [31:0]          core_rdata;
  logic                 core_reset;
  logic [6:0]           window;
  logic [NUM_LANES-1:0] lane_map;
  logic                 map_clear;

  tiu_reset_tree #(
    .CORE_COPIES(4)
  ) u_reset_tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .pair_rst_n(pair_rst_n),
    .core_rst  (core_rst),
    .reg_rst   (reg_rst)
  );

  tiu_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .rst       (reg_rst),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .core_req  (core_req),
    .core_write(core_write),
    .core_addr (core_addr),
    .core_wdata(core_wdata),
    .core_ack  (core_ack),
    .core_rdata(core_rdata),
    .core_reset(core_reset)
  );

  // Both groups idle and no traffic, as after reset with no instruction sent
  tiu_csr u_csr (
    .clk          (clk),
    .rst          (core_rst[RST_CENTRE]),
    .core_req     (core_req),
    .core_write   (core_write),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .core_reset   (core_reset),
    .front_idle   (2'b11),
    .lanes_idle   (2'b11),
    .intake_pulse (1'b0),
    .bcast_pulse  (1'b0),
    .uniform_pulse(1'b0),
    .start_count  (5'd0),
    .return_error (1'b0),
    .window       (window),
    .lane_map     (lane_map),
    .map_clear    (map_clear)
  );

  // POWER-UP STATE
  typedef struct {
    int          order;
    int          core_lows;                     // rising clk edges that sample rst_n low
    int          reg_lows;                      // rising reg_clk edges that sample reg_rst_n low
    longint      core_at;                       // ps from the power-up to the fall of rst_n, any order only
    longint      reg_at;
    int          period;
    longint      clk_phase;
    longint      reg_phase;
    bit          given;                         // register side's handshake, fields and stages as below
    logic [1:0]  state;
    logic        req;
    logic        ack;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  stages;                        // ack stage 1 and 2, reset stage 1 and 2
    bit          core_given;                    // core side's handshake and stage as below
    logic [5:0]  core_flags;                    // seen low, access, ack, reset, request stage 1 and 2
  } power_up_t;

  task automatic scramble();
    logic [1:0] state;

    u_reset_tree.sample_n_q = 1'($urandom);
    u_reset_tree.spine_n_q = 1'($urandom);
    u_reset_tree.pair_n_q = NUM_PAIRS'($urandom);
    u_reset_tree.top_n_q = 1'($urandom);
    u_reset_tree.core_q = 4'($urandom);
    u_reset_tree.reg_sample_n_q = 1'($urandom);
    u_reset_tree.reg_q = 1'($urandom);

    state = 2'($urandom);
    void'($cast(u_reg_port.state_q, state));
    u_reg_port.req_q = 1'($urandom);
    u_reg_port.ack_q = 1'($urandom);
    u_reg_port.write_q = 1'($urandom);
    u_reg_port.addr_q = 8'($urandom);
    u_reg_port.wdata_q = $urandom;
    u_reg_port.rdata_q = $urandom;
    u_reg_port.u_ack_sync.sync_stage1_q = 1'($urandom);
    u_reg_port.u_ack_sync.sync_stage2_q = 1'($urandom);
    u_reg_port.u_reset_sync.sync_stage1_q = 1'($urandom);
    u_reg_port.u_reset_sync.sync_stage2_q = 1'($urandom);

    u_csr.u_req_sync.sync_stage1_q = 1'($urandom);
    u_csr.u_req_sync.sync_stage2_q = 1'($urandom);
    u_csr.seen_low_q = 1'($urandom);
    u_csr.access_q = 1'($urandom);
    u_csr.ack_q = 1'($urandom);
    u_csr.reset_q = 1'($urandom);
    u_csr.access_write_q = 1'($urandom);
    u_csr.access_addr_q = 8'($urandom);
    u_csr.access_wdata_q = $urandom;
    u_csr.window_q = 7'($urandom);
    u_csr.map_q = NUM_LANES'($urandom);
    u_csr.return_error_q = 1'($urandom);
    u_csr.map_refused_q = 1'($urandom);
    u_csr.measure_q = $urandom;
    u_csr.counting_q = 1'($urandom);
    u_csr.intake_count_q = $urandom;
    u_csr.bcast_count_q = $urandom;
    u_csr.uniform_count_q = $urandom;
    u_csr.start_count_q = $urandom;
    u_csr.map_take_q = 1'($urandom);
    u_csr.map_next_q = NUM_LANES'($urandom);
    u_csr.rdata_q = $urandom;
  endtask

  // The given register side, behind a reset tree that is out of reset, so
  // that only the pins reset the block.
  task automatic load_register_side(input power_up_t power_up);
    void'($cast(u_reg_port.state_q, power_up.state));
    u_reg_port.req_q = power_up.req;
    u_reg_port.ack_q = power_up.ack;
    u_reg_port.write_q = power_up.write;
    u_reg_port.addr_q = power_up.address;
    u_reg_port.wdata_q = power_up.data;
    {u_reg_port.u_ack_sync.sync_stage1_q, u_reg_port.u_ack_sync.sync_stage2_q,
     u_reg_port.u_reset_sync.sync_stage1_q, u_reg_port.u_reset_sync.sync_stage2_q} = power_up.stages;
    u_reset_tree.sample_n_q = 1'b1;
    u_reset_tree.spine_n_q = 1'b1;
    u_reset_tree.pair_n_q = '1;
    u_reset_tree.top_n_q = 1'b1;
    u_reset_tree.core_q = '0;
    u_reset_tree.reg_sample_n_q = 1'b1;
    u_reset_tree.reg_q = 1'b0;
    if (power_up.core_given) begin
      {u_csr.seen_low_q, u_csr.access_q, u_csr.ack_q, u_csr.reset_q, u_csr.u_req_sync.sync_stage1_q,
       u_csr.u_req_sync.sync_stage2_q} = power_up.core_flags;
    end
  endtask

  // MONITORS
  // Sampled at the rising edges, before the block's flops take the edge. An
  // access counts once the core takes the request out of reset, and the count
  // starts again at each reset edge of the core.
  bit watching = 1'b0;
  bit host_started;
  int core_resets;
  int reg_resets;
  int core_accesses;
  int early_accesses;
  int stray_acks;
  int host_accesses;

  always @(posedge clk) begin
    if (watching) begin
      if (u_csr.rst) begin
        core_resets++;
        core_accesses = 0;
      end else if (u_csr.serve) begin
        core_accesses++;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (watching) begin
      if (u_reg_port.rst) begin
        reg_resets++;
      end else if ((reg_resets > 0) && !host_started && reg_ack) begin
        stray_acks++;
      end
    end
  end

  // HOST
  // The fields carry noise while reg_req is low.
  always @(negedge reg_clk) begin
    if (watching && !reg_req) begin
      reg_write = 1'($urandom);
      reg_addr = 8'($urandom);
      reg_wdata = $urandom;
    end
  end

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit acknowledged);
    int waited;

    @(negedge reg_clk);
    if (!host_started) begin
      early_accesses = core_accesses;
      host_started = 1'b1;
    end
    host_accesses++;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while ((reg_ack !== 1'b1) && (waited < ACK_LIMIT));
    acknowledged = (reg_ack === 1'b1);
    value = reg_rdata;

    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while ((reg_ack !== 1'b0) && (waited < ACK_LIMIT));
    acknowledged &= (reg_ack === 1'b0);
  endtask

  // RESET PULSES
  // A pulse starts off the edges of its own clock and lasts whole periods, so
  // that exactly that many rising edges sample it low.
  task automatic pulse_rst_n(input longint delay, input int lows);
    #(delay);
    if (at_clk_edge($time)) #1;
    rst_n = 1'b0;
    #(longint'(lows) * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_rst_n(input longint delay, input int lows);
    #(delay);
    if (at_reg_clk_edge($time)) #1;
    reg_rst_n = 1'b0;
    #(longint'(lows) * REG_PERIOD);
    reg_rst_n = 1'b1;
  endtask

  task automatic apply_resets(input power_up_t power_up);
    longint moment;

    case (power_up.order)
      CORE_FIRST: begin
        @(posedge clk);
        @(negedge clk);
        pulse_rst_n(0, power_up.core_lows);
        repeat (CORE_FIRST_GAP) @(posedge reg_clk);
        @(negedge reg_clk);
        pulse_reg_rst_n(0, power_up.reg_lows);
      end
      TOGETHER: begin
        moment = $time + power_up.core_at;
        while (at_clk_edge(moment) || at_reg_clk_edge(moment)) moment++;
        #(moment - $time);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(REG_PERIOD);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
      end
      default: begin
        fork
          pulse_rst_n(power_up.core_at, power_up.core_lows);
          pulse_reg_rst_n(power_up.reg_at, power_up.reg_lows);
        join
      end
    endcase

    // Both domains out of reset, then up to three reg_clk cycles more
    repeat (RESET_STAGES + 2) @(posedge clk);
    repeat (REG_RESET_STAGES + 1) @(posedge reg_clk);
    repeat ($urandom_range(3)) @(posedge reg_clk);
  endtask

  // ONE POWER-UP
  int power_ups = 0;
  int failed = 0;
  int reads = 0;
  int wrong_reads = 0;
  int early_total = 0;
  int reported = 0;

  function automatic string describe(input power_up_t power_up);
    string text;
    string order;
    case (power_up.order)
      CORE_FIRST: order = $sformatf("core first, rst_n %0d low", power_up.core_lows);
      TOGETHER: order = $sformatf("together for one reg_clk cycle from %0d ps", power_up.core_at);
      default: order = $sformatf("rst_n %0d low at %0d ps, reg_rst_n %0d low at %0d ps", power_up.core_lows,
                                 power_up.core_at, power_up.reg_lows, power_up.reg_at);
    endcase
    text = $sformatf("%s, clk %0d ps", order, power_up.period);
    if (power_up.given) begin
      text = {text, $sformatf(", state %0d req %b ack %b write %b address %h data %h stages %b", power_up.state,
                              power_up.req, power_up.ack, power_up.write, power_up.address, power_up.data,
                              power_up.stages)};
    end
    if (power_up.core_given) text = {text, $sformatf(" core %b", power_up.core_flags)};
    return text;
  endfunction

  task automatic run_power_up(input power_up_t power_up, output bit good, output logic [31:0] map_read);
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] expected;
    logic [7:0]  address;
    bit          acknowledged;
    string       misses;

    if (power_ups > 0) begin
      stop_clocks();
      #(REG_PERIOD);
    end
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    clk_period = power_up.period;
    scramble();
    if (power_up.given) load_register_side(power_up);
    host_started = 1'b0;
    core_resets = 0;
    reg_resets = 0;
    core_accesses = 0;
    early_accesses = 0;
    stray_acks = 0;
    host_accesses = 0;
    watching = 1'b1;
    start_clocks(power_up.clk_phase, power_up.reg_phase);

    apply_resets(power_up);

    // Every register at its reset value
    misses = "";
    map_read = 'x;
    for (int r = 0; r < REGISTER_COUNT; r++) begin
      access(1'b0, ADDRESSES[r], $urandom, value, acknowledged);
      reads++;
      if (ADDRESSES[r] == 8'h03) map_read = value;
      if (!acknowledged) begin
        misses = {misses, $sformatf(" %s not acknowledged;", NAMES[r])};
      end else if (value !== RESET_VALUES[r]) begin
        wrong_reads++;
        misses = {misses, $sformatf(" %s reads %h, not %h;", NAMES[r], value, RESET_VALUES[r])};
      end
    end
    if (early_accesses > 0) begin
      misses = {misses, $sformatf(" %0d core accesses before the host's first;", early_accesses)};
    end

    // A write and its read-back
    if ($urandom_range(1)) begin
      address = 8'h02;
      written = 32'($urandom_range(127));
      expected = (written == 0) ? 32'd1 : written;
    end else begin
      address = 8'h03;
      written = $urandom;
      expected = 32'(written[15:0] & BUILT);
    end
    access(1'b1, address, written, value, acknowledged);
    if (!acknowledged) misses = {misses, $sformatf(" write of %h not acknowledged;", address)};
    access(1'b0, address, $urandom, value, acknowledged);
    if (!acknowledged || (value !== expected)) begin
      misses = {misses, $sformatf(" %h reads %h after a write of %h;", address, value, written)};
    end

    @(posedge clk);
    watching = 1'b0;
    if (core_accesses - early_accesses != host_accesses) begin
      misses = {misses, $sformatf(" the core took %0d accesses for the host's %0d;",
                                  core_accesses - early_accesses, host_accesses)};
    end
    if (stray_acks > 0) misses = {misses, $sformatf(" reg_ack high without a request %0d times;", stray_acks)};
    if ((core_resets == 0) || (reg_resets == 0)) misses = {misses, " a domain was never reset;"};

    power_ups++;
    early_total += (early_accesses > 0);
    good = (misses == "");
    if (!good) begin
      failed++;
      if (reported < REPORT_LIMIT) begin
        reported++;
        $display("MISS power-up %0d (%s):%s", power_ups, describe(power_up), misses);
      end
    end
  endtask

  // POWER-UP SETS
  function automatic power_up_t default_power_up(input int order, input int period);
    power_up_t power_up;
    power_up.order = order;
    power_up.core_lows = 1;
    power_up.reg_lows = 1;
    power_up.core_at = 0;
    power_up.reg_at = 0;
    power_up.period = period;
    power_up.clk_phase = 1 + $urandom_range(period - 1);
    power_up.reg_phase = 1 + $urandom_range(REG_PERIOD - 1);
    power_up.given = 1'b0;
    power_up.state = IDLE;
    power_up.req = 1'b0;
    power_up.ack = 1'b0;
    power_up.write = 1'b0;
    power_up.address = '0;
    power_up.data = '0;
    power_up.stages = '0;
    power_up.core_given = 1'b0;
    power_up.core_flags = '0;
    return power_up;
  endfunction

  // The three directed sequences: core first with one and with four sampled
  // lows of rst_n, and both together for one reg_clk cycle.
  function automatic power_up_t directed(input int sequence_index, input int period);
    power_up_t power_up;
    power_up = default_power_up((sequence_index == 2) ? TOGETHER : CORE_FIRST, period);
    power_up.core_lows = (sequence_index == 1) ? 4 : 1;
    power_up.core_at = $urandom_range(REG_PERIOD - 1);
    return power_up;
  endfunction

  int set_runs [string];
  int set_failed [string];

  task automatic count(input string set_name, input bit good);
    if (!set_runs.exists(set_name)) begin
      set_runs[set_name] = 0;
      set_failed[set_name] = 0;
    end
    set_runs[set_name]++;
    if (!good) set_failed[set_name]++;
  endtask

  // A write to GROUP_MAP caught by a core reset: the register side retries
  // with the request low and sees the core's reset flag, which the core
  // still holds. The clocks start at fixed phases, and the pulses of the
  // together sequence start at 20 points of a reg_clk cycle.
  task automatic run_example();
    power_up_t   power_up;
    bit          good;
    logic [31:0] map_read;
    logic [31:0] first_miss;
    int          misses;
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 3; s++) begin
        misses = 0;
        first_miss = 'x;
        for (int offset = 0; offset < ((s == 2) ? 20 : 1); offset++) begin
          power_up = directed(s, CLK_PERIODS[p]);
          power_up.clk_phase = 100;
          power_up.reg_phase = 2600;
          power_up.core_at = offset * (REG_PERIOD / 20);
          power_up.given = 1'b1;
          power_up.state = RETRY;
          power_up.req = 1'b0;
          power_up.ack = 1'b0;
          power_up.write = 1'b1;
          power_up.address = 8'h03;
          power_up.data = 32'h0000_00F0;
          power_up.stages = 4'b0011;
          power_up.core_given = 1'b1;
          power_up.core_flags = 6'b000100;
          run_power_up(power_up, good, map_read);
          count("example", good);
          if (!good) begin
            if (misses == 0) first_miss = map_read;
            misses++;
          end
        end
        $display("EXAMPLE %s, clk %0d ps: %0d of %0d failed, GROUP_MAP %h",
                 (s == 2) ? "together" : $sformatf("core first, rst_n %0d low", power_up.core_lows),
                 CLK_PERIODS[p], misses, (s == 2) ? 20 : 1, (misses > 0) ? first_miss : map_read);
      end
    end
  endtask

  // Every combination of the handshake flops and synchronizer stages of both
  // sides, under each sequence at each clk period. The held fields step
  // through write and read at each address with a few data values.
  task automatic run_directed();
    power_up_t   power_up;
    bit          good;
    logic [31:0] map_read;
    int          index;
    string       set_name;
    index = 0;
    for (int s = 0; s < 3; s++) begin
      for (int p = 0; p < 2; p++) begin
        set_name = $sformatf("directed %s, clk %0d ps",
                             (s == 2) ? "together" : $sformatf("core first, rst_n %0d low", (s == 1) ? 4 : 1),
                             CLK_PERIODS[p]);
        for (int handshake = 0; handshake < 16; handshake++) begin
          for (int stages = 0; stages < 16; stages++) begin
            for (int core_flags = 0; core_flags < 64; core_flags++) begin
              power_up = directed(s, CLK_PERIODS[p]);
              power_up.given = 1'b1;
              {power_up.state, power_up.req, power_up.ack} = 4'(handshake);
              power_up.write = 1'(index % 2);
              power_up.address = HELD_ADDRESSES[(index / 2) % 5];
              power_up.data = HELD_DATA[(index / 10) % 4];
              power_up.stages = 4'(stages);
              power_up.core_given = 1'b1;
              power_up.core_flags = 6'(core_flags);
              run_power_up(power_up, good, map_read);
              count(set_name, good);
              index++;
            end
          end
        end
      end
    end
  endtask

  // Random flops everywhere, random order and lengths. Half the pairs of
  // pulses start within a reg_clk cycle of each other.
  task automatic run_random(input int count_wanted);
    power_up_t   power_up;
    bit          good;
    logic [31:0] map_read;
    for (int i = 0; i < count_wanted; i++) begin
      power_up = default_power_up(ANY_ORDER, CLK_PERIODS[$urandom_range(1)]);
      power_up.core_lows = 1 + $urandom_range(7);
      power_up.reg_lows = 1 + $urandom_range(7);
      power_up.core_at = $urandom_range(30 * REG_PERIOD);
      if ($urandom_range(1)) begin
        power_up.reg_at = power_up.core_at + $urandom_range(2 * REG_PERIOD) - REG_PERIOD;
        if (power_up.reg_at < 0) power_up.reg_at = 0;
      end else begin
        power_up.reg_at = $urandom_range(30 * REG_PERIOD);
      end
      run_power_up(power_up, good, map_read);
      count("random", good);
    end
  endtask

  // RUN
  initial begin
    int seed;
    int random_count;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("random=%d", random_count)) random_count = 8000;
    void'($urandom(seed));

    run_example();
    run_directed();
    run_random(random_count);

    foreach (set_runs[name]) begin
      $display("SET %s: %0d power-ups, %0d failed", name, set_runs[name], set_failed[name]);
    end
    if (failed == 0) begin
      $display("REG_PORT PASS: %0d power-ups, seed %0d, %0d register reads at the reset value, no core access before the host's first",
               power_ups, seed, reads);
    end else begin
      $display("REG_PORT FAIL: %0d of %0d power-ups failed, seed %0d, %0d of %0d register reads wrong, %0d with core accesses before the host's first",
               failed, power_ups, seed, wrong_reads, reads, early_total);
      $fatal(1, "register port bench failed");
    end
    $finish;
  end

endmodule
