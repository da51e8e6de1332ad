// Shared sizes, encodings and field positions of the block.
package tiu_pkg;

  // SIZE
  localparam int LANES_PER_PAIR = 2;            // accepted 1 to 2, never overridden
  localparam int NUM_PAIRS = 8;
  localparam int NUM_LANES = 2 * NUM_PAIRS;     // lane 2p+k; odd lanes absent at size 1
  localparam int NUM_GROUPS = 2;
  localparam int NUM_THREADS = 32;
  localparam int NUM_REGS = 32;
  localparam int NUM_PREDS = 4;

  // WIDTHS
  localparam int INSTR_W = 64;
  localparam int DATA_W = 32;
  localparam int MEM_W = 128;
  localparam int TAG_W = 16;
  localparam int POS_W = 9;
  localparam int WINDOW_W = 7;

  // SCAN
  localparam int PAIR_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 9;           // eight on clk, the last on reg_clk
  localparam int SCAN_CHAINS = NUM_PAIRS * PAIR_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // PIPELINE
  localparam int FMA_LATENCY = 6;               // operands in to result out, cycles
  localparam int RESET_STAGES = 4;              // rst_n pin to every flop of clk
  localparam int REG_RESET_STAGES = 2;          // reg_rst_n pin to every flop of reg_clk
  localparam int IBUF_DEPTH = 128;
  localparam int RSP_CREDITS = 8;
  localparam int REQ_CREDITS_MAX = 255;
  localparam logic [WINDOW_W-1:0] WINDOW_RESET = 7'd16;
  localparam logic [15:0] GROUP_MAP_RESET = 16'hFF00;
  localparam logic [31:0] BLOCK_ID = 32'h5449_0001;

  // INSTRUCTION FIELDS
  localparam int F_OP = 58;
  localparam int F_RD = 53;
  localparam int F_RA = 48;
  localparam int F_RB = 43;
  localparam int F_RC = 38;
  localparam int F_PE = 37;
  localparam int F_PN = 36;
  localparam int F_PS = 34;
  localparam int F_PD = 32;
  localparam int F_UA = 31;
  localparam int F_UB = 30;
  localparam int F_UC = 29;
  localparam int F_UD = 28;
  localparam int F_BI = 27;
  localparam int F_IMM = 0;

  // OPERATIONS
  localparam logic [5:0] OP_NOP = 6'h00;
  localparam logic [5:0] OP_BLOCK = 6'h01;
  localparam logic [5:0] OP_IADD = 6'h02;
  localparam logic [5:0] OP_ISUB = 6'h03;
  localparam logic [5:0] OP_IMUL = 6'h04;
  localparam logic [5:0] OP_IMAD = 6'h05;
  localparam logic [5:0] OP_AND = 6'h06;
  localparam logic [5:0] OP_OR = 6'h07;
  localparam logic [5:0] OP_XOR = 6'h08;
  localparam logic [5:0] OP_SHL = 6'h09;
  localparam logic [5:0] OP_SHR = 6'h0A;
  localparam logic [5:0] OP_SRA = 6'h0B;
  localparam logic [5:0] OP_IMIN = 6'h0C;
  localparam logic [5:0] OP_IMAX = 6'h0D;
  localparam logic [5:0] OP_MOV = 6'h0E;
  localparam logic [5:0] OP_LUI = 6'h0F;
  localparam logic [5:0] OP_FADD = 6'h10;
  localparam logic [5:0] OP_FMUL = 6'h11;
  localparam logic [5:0] OP_FFMA = 6'h12;
  localparam logic [5:0] OP_FMIN = 6'h13;
  localparam logic [5:0] OP_FMAX = 6'h14;
  localparam logic [5:0] OP_I2F = 6'h15;
  localparam logic [5:0] OP_F2I = 6'h16;
  localparam logic [5:0] OP_ISETLT = 6'h18;
  localparam logic [5:0] OP_ISETEQ = 6'h19;
  localparam logic [5:0] OP_ISETLE = 6'h1A;
  localparam logic [5:0] OP_FSETLT = 6'h1B;
  localparam logic [5:0] OP_FSETEQ = 6'h1C;
  localparam logic [5:0] OP_FSETLE = 6'h1D;
  localparam logic [5:0] OP_TID = 6'h20;
  localparam logic [5:0] OP_LD = 6'h21;
  localparam logic [5:0] OP_ST = 6'h22;

  // MEMORY REQUEST WORD
  localparam int M_ADDR = 0;
  localparam int M_DATA = 32;
  localparam int M_WRITE = 64;
  localparam int M_TAG = 65;

  // REGISTER ADDRESSES
  localparam logic [7:0] R_ID = 8'h00;
  localparam logic [7:0] R_CONFIG = 8'h01;
  localparam logic [7:0] R_WINDOW = 8'h02;
  localparam logic [7:0] R_GROUP_MAP = 8'h03;
  localparam logic [7:0] R_STATUS = 8'h04;
  localparam logic [7:0] R_MEASURE = 8'h08;
  localparam logic [7:0] R_CNT_INTAKE = 8'h09;
  localparam logic [7:0] R_CNT_BCAST = 8'h0A;
  localparam logic [7:0] R_CNT_UNIFORM = 8'h0B;
  localparam logic [7:0] R_CNT_START = 8'h0C;

endpackage
