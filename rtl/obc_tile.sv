// Oriented-box test tile. A box enters every BOX_II cycles or more, and its hit bit and entry
// distance leave TILE_LATENCY cycles later without stalls. Four groups (quaternion, rotation,
// reciprocal, slab) share their multipliers over BOX_II phases selected by the valid bits, and
// a final step reduces the six plane distances. Every register except the gate enable runs on
// the root-gated clock.
module obc_tile
  import obc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_en,
  input  logic         in_valid,
  input  logic [133:0] in_ray,
  input  logic [111:0] in_box,
  output logic         out_valid,
  output logic         out_hit,
  output logic [15:0]  out_entry,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic                  gate_en_q;
  logic                  gated_clk;
  logic [TILE_LATENCY:1] valid_q;
  logic [TILE_LATENCY:0] stage_valid;

  logic [133:0]          ray_q;
  logic [111:0]          box_q;

  logic [2:0][18:0]      offset;
  logic [2:0][15:0]      direction;
  logic [2:0][10:0]      extent;
  logic [2:0][18:0]      offset_relay;
  logic [2:0][15:0]      direction_relay;
  logic [2:0][10:0]      extent_relay;
  logic [15:0]           entry_limit;
  logic [15:0]           exit_limit;

  logic [8:0][19:0]      matrix;
  logic [19:0]           rotated_direction [3];
  logic [19:0]           rotated_offset [3];
  logic [8:0]            recip_one [3];
  logic [8:0]            recip_two [3];
  logic [8:0]            recip_minus [3];
  logic [4:0]            shift [3];
  logic [3:0]            adjust [3];
  logic                  negative [3];
  logic                  parallel [3];
  logic [18:0]           near [3];
  logic [18:0]           far [3];
  logic                  near_miss [3];
  logic                  far_miss [3];

  // Root clock gate. Its enable register sits on the ungated clock and opens the gate for
  // reset, for the cycle after clk_en or in_valid and while any box is in flight.
  always_ff @(posedge clk) begin
    gate_en_q <= clk_en | in_valid | (|valid_q) | ~rst_n;
  end

  obc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_en_q),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // valid pipeline
  always_ff @(posedge gated_clk) begin
    if (!rst_n) valid_q <= '0;
    else valid_q <= {valid_q[TILE_LATENCY-1:1], in_valid};
  end

  assign stage_valid = {valid_q, in_valid};
  assign out_valid = valid_q[TILE_LATENCY];

  // input registers
  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      ray_q <= in_ray;
      box_q <= in_box;
    end
  end

  // origin less center, widened extents
  for (genvar j = 0; j < 3; j++) begin : g_axis
    logic [9:0] half;

    assign offset[j] = {ray_q[18*j+17], ray_q[18*j +: 18]} - {{5{box_q[14*j+13]}}, box_q[14*j +: 14]};
    assign direction[j] = ray_q[54+16*j +: 16];
    assign half = box_q[42+10*j +: 10];
    assign extent[j] = 11'(half) + 11'(half[9:6]) + 11'(|half[5:0]) + 11'd1;
  end

  obc_tile_relay #(
    .WIDTH(105),
    .SOURCE_CYCLE(0),
    .TARGET_CYCLE(ROTATE_START - 1)
  ) u_ray_relay (
    .clk(gated_clk),
    .stage_valid(stage_valid),
    .source({offset, direction}),
    .target({offset_relay, direction_relay})
  );

  obc_tile_relay #(
    .WIDTH(33),
    .SOURCE_CYCLE(0),
    .TARGET_CYCLE(OFFSET_CYCLE)
  ) u_extent_relay (
    .clk(gated_clk),
    .stage_valid(stage_valid),
    .source(extent),
    .target(extent_relay)
  );

  obc_tile_relay #(
    .WIDTH(32),
    .SOURCE_CYCLE(0),
    .TARGET_CYCLE(REDUCE_CYCLE)
  ) u_limit_relay (
    .clk(gated_clk),
    .stage_valid(stage_valid),
    .source(ray_q[133:102]),
    .target({exit_limit, entry_limit})
  );

  // groups
  obc_tile_quat u_quat (
    .clk(gated_clk),
    .stage_valid(stage_valid),
    .quaternion(box_q[111:72]),
    .matrix(matrix)
  );

  obc_tile_rotate u_rotate (
    .clk(gated_clk),
    .stage_valid(stage_valid),
    .matrix(matrix),
    .direction(direction_relay),
    .offset(offset_relay),
    .direction_q(rotated_direction),
    .offset_q(rotated_offset)
  );

  obc_tile_recip u_recip (
    .clk(gated_clk),
    .stage_valid(stage_valid),
    .direction(rotated_direction),
    .recip_one_q(recip_one),
    .recip_two_q(recip_two),
    .recip_minus_q(recip_minus),
    .shift_q(shift),
    .adjust_q(adjust),
    .negative_q(negative),
    .parallel_q(parallel)
  );

  obc_tile_slab u_slab (
    .clk(gated_clk),
    .stage_valid(stage_valid),
    .offset(rotated_offset),
    .extent(extent_relay),
    .recip_one(recip_one),
    .recip_two(recip_two),
    .recip_minus(recip_minus),
    .shift(shift),
    .adjust(adjust),
    .negative(negative),
    .parallel(parallel),
    .near_q(near),
    .far_q(far),
    .near_miss_q(near_miss),
    .far_miss_q(far_miss)
  );

  obc_tile_reduce u_reduce (
    .clk(gated_clk),
    .stage_valid(stage_valid),
    .entry_limit(entry_limit),
    .exit_limit(exit_limit),
    .near(near),
    .far(far),
    .near_miss(near_miss),
    .far_miss(far_miss),
    .hit_q(out_hit),
    .entry_q(out_entry)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
