// Behavioural partition for the top-level unit bench: lanes that start broadcasts and a memory client.
module tiu_lane_pair (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [7:0]                        scan_in,
  output logic [7:0]                        scan_out,
  input  logic [2:0]                        cfg_pair,
  input  logic [tiu_pkg::LANES_PER_PAIR-1:0] cfg_group,
  input  logic                              bc_valid,
  input  logic [tiu_pkg::LANES_PER_PAIR-1:0] bc_lane_en,
  input  logic [63:0]                       bc_instr,
  output logic [tiu_pkg::LANES_PER_PAIR-1:0] trk_start,
  input  logic [tiu_pkg::LANES_PER_PAIR-1:0] trk_hold,
  input  logic                              ur_valid,
  input  logic                              ur_group,
  input  logic [4:0]                        ur_reg,
  input  logic [31:0]                       ur_data,
  output logic                              mq_valid,
  output logic [127:0]                      mq_data,
  input  logic                              mq_credit,
  input  logic                              mr_valid,
  input  logic [127:0]                      mr_data,
  input  logic [15:0]                       mr_tag
);

  import tiu_pkg::*;
  import tb_top_pkg::*;

  localparam int M = LANES_PER_PAIR;

  assign scan_out = scan_in;

  // PIN REGISTERS
  logic                 rst_q;
  logic [M-1:0]         group_q;
  logic                 bc_valid_q;
  logic [M-1:0]         bc_lane_en_q;
  logic [63:0]          bc_instr_q;
  logic [M-1:0]         hold_q;
  logic                 ur_valid_q;
  logic                 ur_group_q;
  logic [4:0]           ur_reg_q;
  logic [31:0]          ur_data_q;
  logic                 mq_credit_q;
  logic                 mr_valid_q;
  logic [127:0]         mr_data_q;
  logic [15:0]          mr_tag_q;

  // LANE STATE
  logic [63:0]  buffer [M][$];
  longint       arrival [M][$];
  logic [31:0]  copy [M][32];
  int           gap [M];
  longint       cycle;

  // MEMORY CLIENT STATE
  int           credits;
  int           next_id;
  logic [31:0]  load_address [int];

  function automatic void check_window(input int lane);
    int low;
    int high;
    logic group;
    group = lane_map[lane];
    low = lane_started[lane];
    high = lane_started[lane];
    for (int l = 0; l < NUM_LANES; l++) begin
      if (((l % 2) < M) && (lane_map[l] == group)) begin
        if (lane_started[l] < low) low = lane_started[l];
        if (lane_started[l] > high) high = lane_started[l];
      end
    end
    if (high - low > window) begin
      fail($sformatf("lane %0d: group %0d positions %0d to %0d exceed window %0d", lane, group, low, high, window));
    end
  endfunction

  always @(posedge clk) begin
    logic [M-1:0] start;
    cycle++;
    start = '0;

    // LANES
    for (int k = 0; k < M; k++) begin
      int lane;
      lane = 2 * int'(cfg_pair) + k;
      if (rst_q) begin
        buffer[k].delete();
        arrival[k].delete();
        gap[k] = 0;
      end else begin
        if (gap[k] > 0) gap[k]--;
        if ((buffer[k].size() > 0) && (cycle - arrival[k][0] >= 2) && !hold_q[k] && (gap[k] == 0)) begin
          lane_expect_t expected;
          logic [63:0] instr;
          logic [3:0] uniform;
          logic [4:0] regs [4];
          instr = buffer[k].pop_front();
          void'(arrival[k].pop_front());
          start[k] = 1'b1;
          checks++;
          if (lane_started[lane] >= lane_count(group_q[k])) begin
            fail($sformatf("lane %0d started instruction %0d of group %0d, which was never expected",
                           lane, lane_started[lane], group_q[k]));
          end else begin
            expected = lane_front(group_q[k], lane_started[lane]);
            if (instr !== expected.instr) begin
              fail($sformatf("lane %0d instruction %0d: got %h, expected %h", lane, lane_started[lane], instr,
                             expected.instr));
            end
            uniform = instr[31:28];
            regs[0] = instr[52:48];
            regs[1] = instr[47:43];
            regs[2] = instr[42:38];
            regs[3] = instr[57:53];
            for (int s = 0; s < 4; s++) begin
              if (uniform[3-s] && !$isunknown(expected.value[s]) && (copy[k][regs[s]] !== expected.value[s])) begin
                fail($sformatf("lane %0d instruction %0d (%h): uniform operand %0d of r%0d latched %h, expected %h",
                               lane, lane_started[lane], instr, s, regs[s], copy[k][regs[s]], expected.value[s]));
              end
            end
          end
          lane_started[lane]++;
          check_window(lane);
          gap[k] = lane_gap + lane_delay[lane];
        end
        if (bc_valid_q && bc_lane_en_q[k]) begin
          if (buffer[k].size() >= IBUF_DEPTH) begin
            fail($sformatf("lane %0d: instruction buffer overflow", lane));
          end
          buffer[k].push_back(bc_instr_q);
          arrival[k].push_back(cycle);
          if (buffer[k].size() > max_buffer) max_buffer = buffer[k].size();
        end
        if (ur_valid_q && (ur_group_q == group_q[k])) begin
          copy[k][ur_reg_q] = ur_data_q;
        end
      end
    end
    trk_start <= start;

    // MEMORY REQUESTS
    mq_valid <= 1'b0;
    if (rst_q) begin
      credits = 0;
      load_address.delete();
    end else begin
      // A credit counts from the cycle after its pin register, as in the partition
      if (mem_traffic && mem_pairs[cfg_pair] && (credits > 0) && ($urandom_range(99) < mem_rate)) begin
        logic [80:0] word;
        logic [3:0]  lane;
        logic [31:0] address;
        logic        store;
        lane = 4'(2 * int'(cfg_pair) + $urandom_range(M - 1));
        store = $urandom_range(3) == 0;
        address = {16'h0000, 4'(store ? 4'h8 : 4'h1), 10'($urandom), 2'b00};
        word = '0;
        word[31:0] = address;
        word[63:32] = store ? $urandom : 32'd0;
        word[64] = store;
        word[80:65] = {lane, 10'(next_id), address[3:2]};
        next_id++;
        if (!store) begin
          load_address[int'(word[80:65])] = address;
        end
        credits--;
        mq_valid <= 1'b1;
        mq_data <= {47'd0, word};
        sent_req[cfg_pair].push_back(word);
      end
      if (mq_credit_q) credits++;
    end

    // MEMORY RETURNS
    if (!rst_q && mr_valid_q) begin
      checks++;
      if (32'(mr_tag_q[15:13]) != 32'(cfg_pair)) begin
        fail($sformatf("pair %0d took a return for lane %0d", cfg_pair, mr_tag_q[15:12]));
      end else if (!load_address.exists(int'(mr_tag_q))) begin
        fail($sformatf("pair %0d took a return with tag %h that it never sent", cfg_pair, mr_tag_q));
      end else begin
        logic [31:0] block;
        block = load_address[int'(mr_tag_q)] & 32'hFFFF_FFF0;
        for (int w = 0; w < 4; w++) begin
          if (mr_data_q[32*w +: 32] !== memory_word(block + 32'(4 * w))) begin
            fail($sformatf("pair %0d return %h word %0d is %h", cfg_pair, mr_tag_q, w, mr_data_q[32*w +: 32]));
          end
        end
        load_address.delete(int'(mr_tag_q));
      end
    end

    // Pin registers are sampled last, as flops with a synchronous reset would be
    rst_q <= !rst_n;
    group_q <= cfg_group;
    bc_valid_q <= !rst_q && bc_valid;
    bc_lane_en_q <= bc_lane_en;
    bc_instr_q <= bc_instr;
    hold_q <= trk_hold;
    ur_valid_q <= !rst_q && ur_valid;
    ur_group_q <= ur_group;
    ur_reg_q <= ur_reg;
    ur_data_q <= ur_data;
    mq_credit_q <= !rst_q && mq_credit;
    mr_valid_q <= !rst_q && mr_valid;
    mr_data_q <= mr_data;
    mr_tag_q <= mr_tag;
  end

endmodule
