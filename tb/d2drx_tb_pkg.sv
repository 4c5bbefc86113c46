// ============================================================================
// d2drx_tb_pkg.sv : testbench constants, patterns, flits and checking
// ============================================================================

`timescale 1ns/1fs

package d2drx_tb_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int CHANNELS    = 4;
  localparam int WIRES       = 18;
  localparam int LANES       = 16;
  localparam int PATTERNS    = 18;
  localparam int FRAME_WORDS = 2048;
  localparam int LOCK_WORDS  = 4160;
  localparam int PHASES      = 32;
  localparam int VOLTAGES    = 16;

  // The bench keeps its own depth and derives the deskew edge from it, so
  // that a change of the design's depth shows up as a failing skew run.
  localparam int EB_DEPTH      = 11;
  localparam int DESKEW_WORDS  = EB_DEPTH - 9;
  localparam int WORD_CLOCK_FS = 1_000_000;

  localparam logic [15:0] EOT_WORD = 16'hFFFF;

  // inputs change this long after the core edge that samples them
  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam logic [31:0] BLOCK_ID = 32'hD2D0_0100;

  // wire faults in the front-end model
  localparam int FAULT_NONE  = 0;
  localparam int FAULT_LOW   = 1;
  localparam int FAULT_HIGH  = 2;
  localparam int FAULT_NOISE = 3;

  // training states
  localparam int ST_IDLE     = 0;
  localparam int ST_SETTLE   = 1;
  localparam int ST_SCAN     = 2;
  localparam int ST_RETIRE   = 3;
  localparam int ST_MAP_WAIT = 4;
  localparam int ST_ALIGN    = 5;
  localparam int ST_DESKEW   = 6;
  localparam int ST_EOT_WAIT = 7;
  localparam int ST_LINK_UP  = 8;
  localparam int ST_FAILED   = 9;

  // management packets
  localparam logic [3:0] OP_READ  = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;

  localparam logic [3:0] RSP_DONE       = 4'd0;
  localparam logic [3:0] RSP_BAD_OP     = 4'd1;
  localparam logic [3:0] RSP_BAD_LENGTH = 4'd2;
  localparam logic [3:0] RSP_BAD_ADDR   = 4'd3;
  localparam logic [3:0] RSP_BUSY       = 4'd4;
  localparam logic [3:0] RSP_BAD_VALUE  = 4'd5;

  // management registers
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0001;
  localparam logic [15:0] REG_CONFIG      = 16'h0002;
  localparam logic [15:0] REG_STATUS      = 16'h0003;
  localparam logic [15:0] REG_SCAN_TIMING = 16'h0004;
  localparam logic [15:0] REG_MARGIN      = 16'h0005;
  localparam logic [15:0] REG_TARGET      = 16'h0006;
  localparam logic [15:0] REG_LOOP        = 16'h0007;
  localparam logic [15:0] REG_RETIRE      = 16'h0010;
  localparam logic [15:0] REG_LOCK        = 16'h0014;
  localparam logic [15:0] REG_EYE         = 16'h0100;

  localparam logic [31:0] CTRL_TRAIN   = 32'h1;
  localparam logic [31:0] CTRL_MAP_ACK = 32'h2;
  localparam logic [31:0] CTRL_SCAN    = 32'h4;

  // ==========================================================================
  // Error count and random numbers
  // ==========================================================================
  int          error_count = 0;
  string       first_error = "";
  int unsigned random_state = 32'h1234_5678;

  function automatic void report_error(input string message);
    if (error_count == 0)
      first_error = message;
    if (error_count < 20)
      $display("ERROR %0t: %s", $realtime, message);
    error_count++;
  endfunction

  function automatic void seed_random(input int unsigned seed);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
  endfunction

  // xorshift32, so that runs repeat on any simulator
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Training pattern
  // ==========================================================================
  function automatic logic [14:0] pattern_seed(input int pattern);
    logic [14:0] step;
    step = 15'(pattern * 15'h0111);
    return 15'h2AAA ^ step;
  endfunction

  // pattern l on the wire that carries lane l, 16 and 17 on the others
  function automatic void wire_patterns(input logic [17:0] retired, output int pattern [WIRES]);
    int lane;
    int extra;
    lane  = 0;
    extra = 16;
    for (int w = 0; w < WIRES; w++) begin
      if (!retired[w] && lane < LANES) begin
        pattern[w] = lane;
        lane++;
      end else begin
        pattern[w] = extra;
        extra++;
      end
    end
  endfunction

  // ==========================================================================
  // Flit content
  // ==========================================================================
  function automatic logic [15:0] flit_word(input int unsigned flit, input int channel,
                                            input int lane);
    logic [31:0] mix;
    mix = flit * 32'h9E37_79B1 + (channel * 16 + lane + 1) * 32'h85EB_CA77;
    mix ^= mix >> 15;
    mix *= 32'h2C1B_3C6D;
    mix ^= mix >> 12;
    mix *= 32'h297A_2D39;
    mix ^= mix >> 15;
    return mix[15:0];
  endfunction

  function automatic logic [1023:0] flit_beat(input int unsigned flit);
    logic [1023:0] beat;
    for (int c = 0; c < CHANNELS; c++)
      for (int l = 0; l < LANES; l++)
        beat[256*c + 16*l +: 16] = flit_word(flit, c, l);
    return beat;
  endfunction

endpackage
