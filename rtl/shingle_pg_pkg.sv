// Shared types and constants of the paint generator

package shingle_pg_pkg;

  // Tag states
  localparam logic [1:0] TAG_INVALID = 2'd0;
  localparam logic [1:0] TAG_PENDING = 2'd1;
  localparam logic [1:0] TAG_VALID = 2'd2;

  // Texel formats
  localparam logic [2:0] FORMAT_ARGB8888 = 3'd0;
  localparam logic [2:0] FORMAT_RGB565 = 3'd1;
  localparam logic [2:0] FORMAT_ARGB1555 = 3'd2;
  localparam logic [2:0] FORMAT_ARGB4444 = 3'd3;
  localparam logic [2:0] FORMAT_A8 = 3'd4;

  // Wrap modes
  localparam logic [1:0] WRAP_CLAMP = 2'd0;
  localparam logic [1:0] WRAP_REPEAT = 2'd1;
  localparam logic [1:0] WRAP_MIRROR = 2'd2;

  // Cache geometry
  localparam int TAGS = 16;
  localparam int READ_IDS = 8;

  typedef struct packed {
    logic [31:0] base;
    logic [15:0] pitch;
    logic [11:0] width;
    logic [11:0] height;
    logic [2:0] format;
    logic [1:0] wrap_u;
    logic [1:0] wrap_v;
    logic [23:0] a;
    logic [23:0] b;
    logic [31:0] c;
    logic [23:0] d;
    logic [23:0] e;
    logic [31:0] f;
    logic error;
  } config_t;

endpackage
