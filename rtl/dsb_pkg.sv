// Sizes, formats and the flag-store hash shared by both levels.
package dsb_pkg;

  // SIZING
  localparam int WINDOW_DEPTH = 13;               // window entries per queue, 6 to 14
  localparam int BACKLOG_DEPTH = 32;              // backlog descriptors per queue
  localparam int QUEUE_CREDITS = WINDOW_DEPTH + BACKLOG_DEPTH;

  // CHECKS
  // The RTL assertions arm once a module's reset has been low for this many
  // cycles in a row, the least reset at power-up (doc/interface.rst, Reset).
  // The reset pipelines start from random values in simulation, and their
  // four stages alone give at most three low cycles ahead of a high one.
  localparam int CHECK_ARM_CYCLES = 5;

  // TOP GEOMETRY
  localparam int TOKEN_PORTS = 16;
  localparam int SLICES = 4;
  localparam int QUEUES_PER_SLICE = 8;
  localparam int PORTS_PER_SLICE = 2;
  localparam int QUEUES_PER_PORT = 4;
  localparam int QUEUES = SLICES * QUEUES_PER_SLICE;
  localparam int ISSUE_PORTS = SLICES * PORTS_PER_SLICE;
  localparam int LOOKUP_CHANNELS = ISSUE_PORTS;
  localparam int BANKS = 16;
  localparam int BANK_ROWS = 128;
  localparam int BANK_BITS = 64;
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // TOKEN FORMAT
  localparam int TOKEN_BITS = 32;
  localparam int TILE_BITS = 14;
  localparam int REGION_BITS = 3;
  localparam int REGIONS = 8;
  localparam int LANE_BITS = TILE_BITS + REGION_BITS + 1;   // {parity, region, tile}

  // COMMAND FORMAT
  localparam int COMMAND_BITS = 128;
  localparam int REFERENCES = 3;
  localparam int REFERENCE_BITS = 1 + REGIONS + TILE_BITS;  // {parity, mask, tile}
  localparam int PAYLOAD_BITS = 53;
  localparam int KIND_BIT = 127;
  localparam int QUEUE_LSB = 122;
  localparam int QUEUE_BITS = 5;
  localparam int REFERENCE_LSB = 53;
  localparam int BODY_BITS = REFERENCES * REFERENCE_BITS + PAYLOAD_BITS;  // [121:0]

  // LOOKUP CHANNEL FORMAT
  localparam int LOOK_REQUEST_BITS = REFERENCES * TILE_BITS;
  localparam int LOOK_FLAG_BITS = REFERENCES * REGIONS;

  // FLAG-STORE HASH
  function automatic logic [3:0] flag_bank(input logic [TILE_BITS-1:0] tile);
    flag_bank = tile[3:0] ^ tile[10:7];
  endfunction

  function automatic logic [6:0] flag_row(input logic [TILE_BITS-1:0] tile);
    flag_row = tile[13:7];
  endfunction

  function automatic logic [2:0] flag_group(input logic [TILE_BITS-1:0] tile);
    flag_group = tile[6:4];
  endfunction

endpackage
