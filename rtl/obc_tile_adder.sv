// Kogge-Stone carry-propagate adder with carry in and carry out. Written out as a prefix
// network because synthesis turns a behavioral adder into a ripple chain when it recovers area.
module obc_tile_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  function automatic int level_count();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH + 1) levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // prefix position 0 holds the carry in, position i + 1 holds bit i
  logic [WIDTH:0] generate_bits [LEVELS+1];
  logic [WIDTH:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign generate_bits[0] = {a & b, carry_in};
  assign propagate_bits[0] = {half_sum, 1'b0};

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;

    for (genvar i = 0; i <= WIDTH; i++) begin : g_position
      if (i >= SPAN) begin : g_combine
        assign generate_bits[l+1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i-SPAN]);
        assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][i-SPAN];
      end else begin : g_keep
        assign generate_bits[l+1][i] = generate_bits[l][i];
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  assign sum = half_sum ^ generate_bits[LEVELS][WIDTH-1:0];
  assign carry_out = generate_bits[LEVELS][WIDTH];

endmodule
