// Instruction buffer: 128-entry circular buffer in one SRAM with a head register.
module tiu_ibuf (
  input  logic        clk,
  input  logic        rst,

  input  logic        write,
  input  logic [63:0] write_instr,

  output logic        head_valid,
  output logic [63:0] head_instr,
  input  logic        head_take
);

  // POINTERS
  // One extra bit tells a full buffer from an empty one.
  logic [7:0]  write_ptr_q;
  logic [7:0]  read_ptr_q;
  logic        unread;
  logic        read;
  logic        read_inflight_q;
  logic [63:0] sram_rdata;

  assign unread = write_ptr_q != read_ptr_q;

  // A broadcast write owns the port in its cycle, and the read-ahead takes a free one.
  assign read = !write && unread && !head_valid && !read_inflight_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      read_inflight_q <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (write) begin
        write_ptr_q <= write_ptr_q + 8'd1;
      end
      if (read) begin
        read_ptr_q <= read_ptr_q + 8'd1;
      end
      read_inflight_q <= read;
      if (read_inflight_q) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_inflight_q) begin
      head_instr <= sram_rdata;
    end
  end

  // SRAM
  tiu_sram_128x64 u_ram (
    .clk  (clk),
    .ce   (write || read),
    .we   (write),
    .addr (write ? write_ptr_q[6:0] : read_ptr_q[6:0]),
    .wdata(write_instr),
    .rdata(sram_rdata)
  );

  // INVARIANTS
  // Checked only from the first reset on, because the state before it is
  // arbitrary (a gate-level run of the top starts from random values).
  logic checking_q = 1'b0;

  always_ff @(posedge clk) begin
    checking_q <= checking_q || rst;
    if (checking_q && !rst) begin
      assert (!(write && write_ptr_q[6:0] == read_ptr_q[6:0] && write_ptr_q[7] != read_ptr_q[7]))
        else $error("instruction buffer overflow");
    end
  end

endmodule
