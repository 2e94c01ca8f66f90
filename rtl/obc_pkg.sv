// Dandong-OBC shared sizes and latencies
package obc_pkg;

  // cycles per box in each tile
  localparam int BOX_II = 3;

  // shared multipliers per tile group
  localparam int QUAT_UNITS = (10 + BOX_II - 1) / BOX_II;
  localparam int ROTATE_UNITS = (18 + BOX_II - 1) / BOX_II;
  localparam int ROTATE_DOTS = ROTATE_UNITS / 3;
  localparam int RECIP_UNITS = (3 + BOX_II - 1) / BOX_II;
  localparam int SLAB_UNITS = (6 + BOX_II - 1) / BOX_II;

  // Tile cycles count from the in_valid cycle (0). Phase p of a group runs in its start cycle
  // plus p, and a register written in cycle c is read in cycles c + 1 to c + BOX_II.
  localparam int QUAT_START = 1;
  localparam int MATRIX_CYCLE = QUAT_START + BOX_II;
  localparam int ROTATE_START = MATRIX_CYCLE + 1;

  function automatic int recip_start();
    int start;
    start = 0;
    for (int axis = 0; axis < 3; axis++) begin
      int ready;
      ready = ROTATE_START + axis / ROTATE_DOTS + 2 - axis / RECIP_UNITS;
      if (ready > start) start = ready;
    end
    return start;
  endfunction

  localparam int RECIP_START = recip_start();

  function automatic int slab_start();
    int start;
    start = 0;
    for (int product = 0; product < 6; product++) begin
      int ready;
      ready = RECIP_START + (product / 2) / RECIP_UNITS + 3 - product / SLAB_UNITS;
      if (ready > start) start = ready;
    end
    return start;
  endfunction

  localparam int SLAB_START = slab_start();
  localparam int OFFSET_CYCLE = SLAB_START - 1;
  localparam int REDUCE_CYCLE = SLAB_START + BOX_II + 2;
  localparam int OUTPUT_CYCLE = REDUCE_CYCLE + 1;

  // in_valid to out_valid inside a tile
  localparam int TILE_LATENCY = OUTPUT_CYCLE + 1;

endpackage
