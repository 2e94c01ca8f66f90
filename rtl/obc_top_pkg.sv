// Dandong-OBC top sizes and latencies
package obc_top_pkg;

  // queue and result buffer sizes
  localparam int QUEUE_DEPTH = 102;
  localparam int CREDITS = 16;

  // request accepted to res_valid without contention, by section
  localparam int REQUEST_CYCLES = 2;
  localparam int COLUMN_CYCLES = 3;
  localparam int SORT_CYCLES = 4;
  localparam int RESULT_CYCLES = 2;
  localparam int TOP_LATENCY = REQUEST_CYCLES + COLUMN_CYCLES + obc_pkg::TILE_LATENCY + SORT_CYCLES + RESULT_CYCLES;

endpackage
