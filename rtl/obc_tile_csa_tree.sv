// Reduces rows to a sum and a carry row with layers of full adders, modulo 2^WIDTH.
// Rows are taken three at a time in each layer, so the depth is set by the row count alone.
module obc_tile_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(int layer);
    int count;
    count = ROWS;
    for (int l = 0; l < layer; l++) begin
      if (count > 2) count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int layer_count();
    int layers;
    layers = 0;
    for (int l = 0; l < 64; l++) begin
      if (rows_at(l) > 2) layers = l + 1;
    end
    return layers;
  endfunction

  localparam int LAYERS = layer_count();

  logic [WIDTH-1:0] layer_rows [LAYERS+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign layer_rows[0][r] = rows[r];
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_at(l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = layer_rows[l][3*g];
      assign b = layer_rows[l][3*g+1];
      assign c = layer_rows[l][3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign layer_rows[l+1][2*g] = a ^ b ^ c;
      assign layer_rows[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign layer_rows[l+1][2*GROUPS+r] = layer_rows[l][3*GROUPS+r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign layer_rows[l+1][r] = '0;
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum = layer_rows[LAYERS][0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = layer_rows[LAYERS][0];
    assign carry = layer_rows[LAYERS][1];
  end

endmodule
