// Register port on reg_clk: four-phase handshake with the host and a level crossing to the core.
module tiu_reg_port (
  input  logic        reg_clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        core_req,              // level to the core, stable fields below while high
  output logic        core_write,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,              // clk domain
  input  logic [31:0] core_rdata,            // clk domain, stable while core_ack is high
  input  logic        core_reset             // clk domain, set by a core reset until the request is seen low
);

  // SYNCHRONIZERS
  logic ack_seen;
  logic reset_seen;

  tiu_sync u_ack_sync (
    .clk     (reg_clk),
    .async_in(core_ack),
    .sync_out(ack_seen)
  );

  tiu_sync u_reset_sync (
    .clk     (reg_clk),
    .async_in(core_reset),
    .sync_out(reset_seen)
  );

  // HANDSHAKE
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RETRY,
    DONE
  } state_t;

  state_t state_q;
  logic   req_q;
  logic   ack_q;
  logic   start;
  logic   finish;

  assign start = (state_q == IDLE) & reg_req & !ack_seen & !reset_seen;
  assign finish = (state_q == WAIT) & ack_seen & !reset_seen;

  // A core reset while the request is up clears the core's acknowledge, so the
  // request is dropped and raised again once the core has seen it low.
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      state_q <= IDLE;
      req_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= WAIT;
            req_q <= 1'b1;
          end
        end
        WAIT: begin
          if (reset_seen) begin
            state_q <= RETRY;
            req_q <= 1'b0;
          end else if (ack_seen) begin
            state_q <= DONE;
            req_q <= 1'b0;
            ack_q <= 1'b1;
          end
        end
        RETRY: begin
          if (!reset_seen && !ack_seen) begin
            state_q <= WAIT;
            req_q <= 1'b1;
          end
        end
        default: begin
          if (!reg_req) begin
            state_q <= IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // HELD FIELDS
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;

  always_ff @(posedge reg_clk) begin
    if (start) begin
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      rdata_q <= core_rdata;
    end
  end

  assign core_req = req_q;
  assign core_write = write_q;
  assign core_addr = addr_q;
  assign core_wdata = wdata_q;
  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

endmodule
