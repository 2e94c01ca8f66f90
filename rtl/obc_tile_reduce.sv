// Final reduction. The entry distance is the largest of t_min and the near planes, the exit
// distance the smallest of t_max and the far planes, each chosen by one layer of pairwise
// comparisons and registered. In the next cycle the box is hit when no axis misses and
// entry <= exit.
module obc_tile_reduce
  import obc_pkg::*;
(
  input  logic                  clk,
  input  logic [TILE_LATENCY:0] stage_valid,
  input  logic [15:0]           entry_limit,
  input  logic [15:0]           exit_limit,
  input  logic [18:0]           near [3],
  input  logic [18:0]           far [3],
  input  logic                  near_miss [3],
  input  logic                  far_miss [3],
  output logic                  hit_q,
  output logic [15:0]           entry_q
);

  logic [3:0][18:0] near_value;
  logic [3:0][18:0] far_value;
  logic [3:0]       near_wins;
  logic [3:0]       far_wins;
  logic [18:0]      entry;
  logic [18:0]      exit_distance;
  logic [18:0]      entry_distance_q;
  logic [18:0]      exit_distance_q;
  logic             miss_q;
  logic             hit;

  assign near_value = {near[2], near[1], near[0], 19'(entry_limit)};
  assign far_value = {far[2], far[1], far[0], 19'(exit_limit)};

  // pairwise comparisons, at_least[a][b] = value[a] >= value[b] for a < b
  logic [3:0][3:0] near_at_least;
  logic [3:0][3:0] far_at_most;
  logic            in_order;

  for (genvar a = 0; a < 4; a++) begin : g_first
    for (genvar b = 0; b < 4; b++) begin : g_second
      if (a < b) begin : g_pair
        obc_tile_adder #(
          .WIDTH(19)
        ) u_near (
          .a(near_value[a]),
          .b(~near_value[b]),
          .carry_in(1'b1),
          .sum(),
          .carry_out(near_at_least[a][b])
        );

        obc_tile_adder #(
          .WIDTH(19)
        ) u_far (
          .a(far_value[b]),
          .b(~far_value[a]),
          .carry_in(1'b1),
          .sum(),
          .carry_out(far_at_most[a][b])
        );
      end else begin : g_unused
        assign near_at_least[a][b] = 1'b0;
        assign far_at_most[a][b] = 1'b0;
      end
    end
  end

  // Candidate a wins when it beats every other candidate, ties going to the lower index.
  for (genvar a = 0; a < 4; a++) begin : g_candidate
    logic [3:0] near_beats;
    logic [3:0] far_beats;

    for (genvar b = 0; b < 4; b++) begin : g_other
      if (b < a) begin : g_lower
        assign near_beats[b] = ~near_at_least[b][a];
        assign far_beats[b] = ~far_at_most[b][a];
      end else if (b > a) begin : g_higher
        assign near_beats[b] = near_at_least[a][b];
        assign far_beats[b] = far_at_most[a][b];
      end else begin : g_self
        assign near_beats[b] = 1'b1;
        assign far_beats[b] = 1'b1;
      end
    end

    assign near_wins[a] = &near_beats;
    assign far_wins[a] = &far_beats;
  end

  always_comb begin
    entry = '0;
    exit_distance = '0;
    for (int a = 0; a < 4; a++) begin
      entry = entry | ({19{near_wins[a]}} & near_value[a]);
      exit_distance = exit_distance | ({19{far_wins[a]}} & far_value[a]);
    end
  end

  always_ff @(posedge clk) begin
    entry_distance_q <= entry;
    exit_distance_q <= exit_distance;
    miss_q <= near_miss[0] | near_miss[1] | near_miss[2] | far_miss[0] | far_miss[1] | far_miss[2];
  end

  // hit test
  obc_tile_adder #(
    .WIDTH(19)
  ) u_order (
    .a(exit_distance_q),
    .b(~entry_distance_q),
    .carry_in(1'b1),
    .sum(),
    .carry_out(in_order)
  );

  assign hit = ~miss_q & in_order;

  always_ff @(posedge clk) begin
    if (stage_valid[OUTPUT_CYCLE]) begin
      hit_q <= hit;
      entry_q <= hit ? entry_distance_q[15:0] : 16'hffff;
    end
  end

endmodule
