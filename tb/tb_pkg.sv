// Testbench constants and record types

// Lane count, from the same macro as the design's top
`ifndef SHINGLE_PG_LANES
`define SHINGLE_PG_LANES 3
`endif

package tb_pkg;

  // The package's own unit makes $time count whole picoseconds
  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = `SHINGLE_PG_LANES;

  // Ring message fields
  localparam logic [1:0] RING_WRITE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE_ACK = 2'd2;
  localparam logic [1:0] RING_READ_DATA = 2'd3;
  localparam logic [5:0] NODE_ID = 6'h21;
  localparam logic [5:0] OTHER_NODE = 6'h05;

  // Register word addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_TEX_BASE = 8'h04;
  localparam logic [7:0] REG_TEX_PITCH = 8'h05;
  localparam logic [7:0] REG_TEX_SIZE = 8'h06;
  localparam logic [7:0] REG_TEX_MODE = 8'h07;
  localparam logic [7:0] REG_XFORM_A = 8'h08;
  localparam logic [7:0] REG_XFORM_F = 8'h0D;
  localparam logic [7:0] REG_COUNT_SPANS = 8'h10;
  localparam logic [7:0] REG_COUNT_PIXELS = 8'h11;
  localparam logic [7:0] REG_COUNT_FETCHES = 8'h12;
  localparam logic [7:0] REG_COUNT_REPLAYS = 8'h13;
  localparam logic [7:0] REG_UNMAPPED = 8'h3F;
  localparam logic [31:0] ID_VALUE = 32'h5350_4701;

  // Status bits
  localparam int STATUS_APPLIED = 0;
  localparam int STATUS_APPLY_PENDING = 1;
  localparam int STATUS_CONFIG_ERROR = 2;
  localparam int STATUS_READ_ERROR = 3;
  localparam int STATUS_ID_ERROR = 4;
  localparam int STATUS_IDLE = 5;

  // Case header words
  localparam int HEADER_WORDS = 20;
  localparam int HEADER_VERSION = 2;
  localparam int HEADER_CONFIG_WRITES = 1;
  localparam int HEADER_SPANS = 2;
  localparam int HEADER_PIXELS = 3;
  localparam int HEADER_ROWS = 4;
  localparam int HEADER_MEMORY_WORDS = 5;
  localparam int HEADER_ERROR_BEATS = 7;
  localparam int HEADER_STATUS = 8;
  localparam int HEADER_BASE = 9;
  localparam int HEADER_PITCH = 10;
  localparam int HEADER_WIDTH = 11;
  localparam int HEADER_HEIGHT = 12;
  localparam int HEADER_FORMAT = 13;

  // Words 16 to 18 hold the extra fold phases at one, two and three lanes
  localparam int HEADER_FOLD_PHASES = 15 + LANES;
  localparam int HEADER_TILES = 19;

  // Cycles from the edge that accepts a span to the edge that delivers its first pixels, on an
  // idle pipeline with every texel cached and pix_ready high
  localparam int HIT_LATENCY_LIMIT = 20;

  // Sizes of the testbench's stores
  localparam int MEMORY_WORDS = 1 << 17;
  localparam int POOL_PIXELS = 1 << 16;
  localparam int SLOTS = 8;
  localparam int SLOT_SPANS = 64;
  localparam int SLOT_CONFIG = 16;
  localparam int SLOT_ROWS = 4096;

  // Alternatives a span may be painted with
  localparam logic [1:0] USE_FIRST = 2'b01;
  localparam logic [1:0] USE_SECOND = 2'b10;

  // A span offered to the design
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] id;
    logic [31:0] first_offset;
    logic [31:0] second_offset;
    logic [15:0] length;
    logic        measure;
    logic        window;
  } span_entry_t;

  // A span as accepted, with what its pixels may be
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] id;
    logic [31:0] first_offset;
    logic [31:0] second_offset;
    logic [15:0] length;
    logic        measure;
    logic        window;
    logic [1:0]  alternatives;
    logic [63:0] accept_cycle;
  } span_meta_t;

  // A read request held by the memory model
  typedef struct packed {
    logic [2:0]  id;
    logic [31:0] address;
    logic [7:0]  length;
    logic [7:0]  beat;
    logic [63:0] ready_cycle;
    logic [63:0] order;
  } read_request_t;

  // Shortest reset of either domain
  localparam longint RESET_MINIMUM_PS = 200_000;

  // Simulation time in picoseconds. Times are compared as integers, since two real times in
  // nanoseconds a millisecond into a run carry rounding errors of a few tenths of a femtosecond.
  function automatic longint now_ps();
    return $time;
  endfunction

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    if (value == 0) begin
      value = 32'h1234_5678;
    end
    state = value;
    return value;
  endfunction

  function automatic bit chance(inout logic [31:0] state, input int percent);
    logic [31:0] value;
    value = next_random(state);
    return int'(value % 100) < percent;
  endfunction

  function automatic int pick(inout logic [31:0] state, input int low, input int high);
    logic [31:0] value;
    value = next_random(state);
    return low + int'(value % 32'(high - low + 1));
  endfunction

endpackage
