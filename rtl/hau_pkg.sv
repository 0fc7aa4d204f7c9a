// Sizes, field positions and encodings shared by the top and the slices
package hau_pkg;

  // Rays per slice, 24 to 32. The first synthesis gave 34,400 cells a slice at 32 rays and
  // 29,800 at 24, with 29,400 in the top, so 24 comes nearest the unit's 115,000 cells.
  localparam int RAYS_PER_SLICE = 24;

  localparam int SLICES = 4;
  localparam int SLOTS_PER_RAY = 8;
  localparam int TAGS = 32;
  localparam int TAG_BITS = 5;
  localparam int BINS = 8;
  localparam int BIN_ENTRIES = 32;
  localparam int BODY_QUEUE_DEPTH = 16;

  // Candidate beat
  localparam int CANDIDATE_BITS = 96;
  localparam int RAY_LSB = 0;
  localparam int RAY_BITS = 18;
  localparam int DISTANCE_LSB = 18;
  localparam int DISTANCE_BITS = 32;
  localparam int PRIMITIVE_LSB = 50;
  localparam int PRIMITIVE_BITS = 22;
  localparam int GEOMETRY_LSB = 72;
  localparam int GEOMETRY_BITS = 8;
  localparam int MICRO_LSB = 80;
  localparam int MICRO_BITS = 16;

  // Ray number
  localparam int CONTEXT_LSB = 2;
  localparam int CONTEXT_BITS = 5;
  localparam int RAY_TAG_LSB = 7;
  localparam int RAY_TAG_BITS = 11;

  // Lookup key {geometry, primitive, block}
  localparam int KEY_BITS = 40;
  localparam int BLOCK_BITS = 10;
  localparam int BLOCK_DATA_BITS = 128;

  // Closest-hit record {micro, geometry, primitive} and any-hit beat
  localparam int RECORD_BITS = 46;
  localparam int ANYHIT_BITS = 88;
  localparam int ANYHIT_COUNT_BITS = 9;

  localparam logic [31:0] DISTANCE_INFINITY = 32'h7F80_0000;

  // Opacity states
  localparam logic [1:0] STATE_TRANSPARENT = 2'd0;
  localparam logic [1:0] STATE_OPAQUE = 2'd1;
  localparam logic [1:0] STATE_UNKNOWN_TRANSPARENT = 2'd2;
  localparam logic [1:0] STATE_UNKNOWN_OPAQUE = 2'd3;

  // Register offsets
  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_BIN_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDRESS_CANDIDATES = 12'h100;
  localparam logic [11:0] ADDRESS_REQUESTS = 12'h104;
  localparam logic [11:0] ADDRESS_MERGES = 12'h108;
  localparam logic [11:0] ADDRESS_UPDATES = 12'h10C;
  localparam logic [11:0] ADDRESS_ANYHITS = 12'h110;
  localparam logic [11:0] ADDRESS_DROPS = 12'h114;
  localparam logic [11:0] ADDRESS_RESULTS = 12'h118;
  localparam logic [11:0] ADDRESS_BATCHES = 12'h11C;
  localparam logic [11:0] ADDRESS_STRAY = 12'h120;
  localparam logic [11:0] ADDRESS_DROPPED_BEATS = 12'h124;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_0007;
  localparam logic [15:0] BIN_TIMEOUT_RESET = 16'h0040;

endpackage
