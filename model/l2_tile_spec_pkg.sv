// Figures of the tile interface that the model and the testbench check against
package l2_tile_spec_pkg;

  // Array organisation
  localparam int BANKS = 4;
  localparam int ROWS = 512;
  localparam int WORDS = 4;
  localparam int DATA_BITS = 256;
  localparam int CODEWORD_BITS = 288;
  localparam int ROW_BYTES = DATA_BITS / 8;
  localparam int FAIL_LOG_DEPTH = 6;
  localparam int MAX_ELEMENTS = 16;
  localparam int MISR_BITS = 64;
  localparam logic [63:0] MISR_POLY = 64'h1B;

  // Bank timing, in l2_clk cycles
  localparam int READ_LATENCY = 4;
  localparam int READ_LATENCY_LIMIT = 7;
  localparam int CORE_READY_CYCLES = 32;
  localparam int CORE_READY_FALL_CYCLES = 8;

  // BIST takeover and program length, in l2_clk cycles
  localparam int TAKE_AFTER_READY_FALL = 1;
  localparam int TAKE_AFTER_ACCEPT = 2;
  localparam int TAKE_AFTER_READ = READ_LATENCY + 2;
  localparam int ELEMENT_GAP_CYCLES = 7;
  localparam int RELEASE_CYCLES = 4;

  // Partition collar: bist_done, in cycles after the element's last operation
  localparam int ELEMENT_DONE_CYCLES = 4;

  // Ring, in ring_clk cycles
  localparam logic [3:0] NODE_ADDRESS = 4'h2;
  localparam int RING_FORWARD_CYCLES = 2;
  localparam int RING_RESPONSE_CYCLES = 64;
  localparam int RING_SERVE_AFTER_CORE_RESET = 16;
  localparam int RING_FIRST_EDGE_AFTER_RESET = 3;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;
  localparam logic [1:0] STATUS_NOREG = 2'd2;

  // Resets
  localparam int RESET_MIN_RING_CYCLES = 16;

  // Clocks, in ns
  localparam real PLL_PERIOD_NS = 8.696;
  localparam real REF_PERIOD_NS = 20.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real PHASE_MIN_NS = 3.9;
  localparam int PLL_IDLE_REF_CYCLES = 4;

  // Registers
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_RATE = 10'h001;
  localparam logic [9:0] REG_CAPTURE = 10'h002;
  localparam logic [9:0] REG_BIST_CTRL = 10'h004;
  localparam logic [9:0] REG_BIST_STATUS = 10'h005;
  localparam logic [9:0] REG_BIST_LENGTH = 10'h006;
  localparam logic [9:0] REG_INJECT = 10'h007;
  localparam logic [9:0] REG_ELEMENT = 10'h010;
  localparam logic [9:0] REG_BANK_WINDOW = 10'h100;
  localparam int BANK_WINDOW_STRIDE = 'h80;

  localparam logic [6:0] WIN_STATUS = 7'h00;
  localparam logic [6:0] WIN_CORRECTED = 7'h01;
  localparam logic [6:0] WIN_UNCORRECTABLE = 7'h02;
  localparam logic [6:0] WIN_MISR_LOW = 7'h04;
  localparam logic [6:0] WIN_MISR_HIGH = 7'h05;
  localparam logic [6:0] WIN_LOG = 7'h10;
  localparam int WIN_LOG_STRIDE = 16;
  localparam int LOG_BIT_WORDS = 9;

  localparam logic [31:0] ID_VALUE = 32'h4C32_5444;
  localparam logic [31:0] CAPTURE_RESET = 32'h0000_1002;
  localparam logic [31:0] RATE_MASK = 32'h0000_0001;
  localparam logic [31:0] CAPTURE_MASK = 32'h0000_FF07;
  localparam logic [31:0] BIST_CTRL_MASK = 32'h0000_000F;
  localparam logic [31:0] BIST_LENGTH_MASK = 32'h0000_000F;
  localparam logic [31:0] INJECT_MASK = 32'h0137_FFFF;
  localparam logic [31:0] ELEMENT_MASK = 32'h0000_1FFF;
  localparam int BIST_START_BIT = 8;
  localparam int INJECT_ARMED_BIT = 24;
  localparam int COUNTER_MAX = 65535;

  localparam int BACKGROUND_SOLID = 0;
  localparam int BACKGROUND_CHECKERBOARD = 1;
  localparam int BACKGROUND_ROW_STRIPES = 2;
  localparam int BACKGROUND_COLUMN_STRIPES = 3;

  function automatic logic [9:0] bank_register(int bank, logic [6:0] offset);
    return REG_BANK_WINDOW + 10'(bank * BANK_WINDOW_STRIDE) + 10'(offset);
  endfunction

endpackage
