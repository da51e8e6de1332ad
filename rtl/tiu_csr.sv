// Core side of the register port: registers, counters and the measurement window.
module tiu_csr (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          core_req,        // reg_clk domain level
  input  logic                          core_write,      // reg_clk domain, stable while core_req is high
  input  logic [7:0]                    core_addr,
  input  logic [31:0]                   core_wdata,
  output logic                          core_ack,
  output logic [31:0]                   core_rdata,
  output logic                          core_reset,

  input  logic [1:0]                    front_idle,
  input  logic [1:0]                    lanes_idle,
  input  logic                          intake_pulse,
  input  logic                          bcast_pulse,
  input  logic                          uniform_pulse,
  input  logic [4:0]                    start_count,
  input  logic                          return_error,

  output logic [6:0]                    window,
  output logic [tiu_pkg::NUM_LANES-1:0] lane_map,
  output logic                          map_clear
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
  localparam logic [7:0] LANES = 8'(NUM_PAIRS * LANES_PER_PAIR);

  // REQUEST CROSSING
  // The request is served only after it has been seen low since the last
  // access or since a core reset. The reset flag tells the register side to
  // drop a request that the reset may have swallowed. The held fields are
  // stable while the request is up, so they are captured once when it is
  // served and the access takes effect a cycle later.
  logic        req_seen;
  logic        seen_low_q;
  logic        access_q;
  logic        ack_q;
  logic        reset_q;
  logic        serve;
  logic        access_write_q;
  logic [7:0]  access_addr_q;
  logic [31:0] access_wdata_q;

  tiu_sync u_req_sync (
    .clk     (clk),
    .async_in(core_req),
    .sync_out(req_seen)
  );

  assign serve = req_seen & seen_low_q & !access_q & !ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_low_q <= 1'b0;
      access_q <= 1'b0;
      ack_q <= 1'b0;
      reset_q <= 1'b1;
    end else begin
      access_q <= serve;
      if (serve) begin
        seen_low_q <= 1'b0;
      end else if (access_q) begin
        ack_q <= 1'b1;
      end else if (!req_seen) begin
        seen_low_q <= 1'b1;
        ack_q <= 1'b0;
      end
      reset_q <= reset_q & req_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      access_write_q <= core_write;
      access_addr_q <= core_addr;
      access_wdata_q <= core_wdata;
    end
  end

  assign core_ack = ack_q;
  assign core_reset = reset_q;

  // REGISTERS
  logic [6:0]           window_q;
  logic [NUM_LANES-1:0] map_q;
  logic                 return_error_q;
  logic                 map_refused_q;
  logic [31:0]          measure_q;
  logic [31:0]          intake_count_q;
  logic [31:0]          bcast_count_q;
  logic [31:0]          uniform_count_q;
  logic [31:0]          start_count_q;
  logic                 write;
  logic                 both_idle;
  logic                 map_take_q;
  logic [NUM_LANES-1:0] map_next_q;

  assign write = access_q & access_write_q;
  assign both_idle = &(front_idle & lanes_idle);

  // MAP WRITE
  // The new map and the clear of positions, records and tags land at one
  // edge, a cycle after the access, so that the clear comes from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      map_take_q <= 1'b0;
    end else begin
      map_take_q <= write & (access_addr_q == R_GROUP_MAP) & both_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (write && (access_addr_q == R_GROUP_MAP)) begin
      map_next_q <= access_wdata_q[NUM_LANES-1:0] & BUILT;
    end
  end

  assign map_clear = map_take_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_q <= WINDOW_RESET;
      map_q <= GROUP_MAP_RESET[NUM_LANES-1:0] & BUILT;
      return_error_q <= 1'b0;
      map_refused_q <= 1'b0;
    end else begin
      if (write && (access_addr_q == R_WINDOW)) begin
        window_q <= (access_wdata_q[6:0] == 7'd0) ? 7'd1 : access_wdata_q[6:0];
      end
      if (map_take_q) begin
        map_q <= map_next_q;
      end
      if (return_error) begin
        return_error_q <= 1'b1;
      end else if (write && (access_addr_q == R_STATUS) && access_wdata_q[8]) begin
        return_error_q <= 1'b0;
      end
      if (write && (access_addr_q == R_GROUP_MAP) && !both_idle) begin
        map_refused_q <= 1'b1;
      end else if (write && (access_addr_q == R_STATUS) && access_wdata_q[9]) begin
        map_refused_q <= 1'b0;
      end
    end
  end

  // MEASUREMENT WINDOW AND COUNTERS
  logic restart;
  logic counting_q;

  assign restart = write & (access_addr_q == R_MEASURE);

  always_ff @(posedge clk) begin
    if (rst) begin
      measure_q <= '0;
      counting_q <= 1'b0;
      intake_count_q <= '0;
      bcast_count_q <= '0;
      uniform_count_q <= '0;
      start_count_q <= '0;
    end else if (restart) begin
      measure_q <= access_wdata_q;
      counting_q <= access_wdata_q != '0;
      intake_count_q <= '0;
      bcast_count_q <= '0;
      uniform_count_q <= '0;
      start_count_q <= '0;
    end else if (counting_q) begin
      measure_q <= measure_q - 32'd1;
      counting_q <= measure_q != 32'd1;
      intake_count_q <= intake_count_q + 32'(intake_pulse);
      bcast_count_q <= bcast_count_q + 32'(bcast_pulse);
      uniform_count_q <= uniform_count_q + 32'(uniform_pulse);
      start_count_q <= start_count_q + 32'(start_count);
    end
  end

  // READ DATA
  // Captured as the access takes effect and held without reset, so that a core
  // reset after the acknowledge cannot change what the register side samples.
  logic [31:0] read_value;
  logic [31:0] rdata_q;

  always_comb begin
    case (access_addr_q)
      R_ID: read_value = BLOCK_ID;
      R_CONFIG: read_value = {24'd0, LANES};
      R_WINDOW: read_value = {25'd0, window_q};
      R_GROUP_MAP: read_value = 32'(map_q);
      R_STATUS: read_value = {22'd0, map_refused_q, return_error_q, 6'd0, front_idle & lanes_idle};
      R_MEASURE: read_value = measure_q;
      R_CNT_INTAKE: read_value = intake_count_q;
      R_CNT_BCAST: read_value = bcast_count_q;
      R_CNT_UNIFORM: read_value = uniform_count_q;
      R_CNT_START: read_value = start_count_q;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_q) begin
      rdata_q <= read_value;
    end
  end

  assign core_rdata = rdata_q;
  assign window = window_q;
  assign lane_map = map_q;

endmodule
