// Radix-4 Booth partial products of a signed multiplicand, modulo 2^WIDTH.
// A negative digit takes the inverted multiple and adds one at its lowest bit, in the two free
// bits below the next row. Rows carry an inverted sign bit instead of a
// sign extension, and the correction constant and the increment of the last digit share the
// extra row.
module obc_tile_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 8,
  parameter int DIGITS = 4,
  parameter int WIDTH = 16
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  input  logic [DIGITS-1:0]             minus,
  output logic [DIGITS:0][WIDTH-1:0]    rows
);

  localparam int A = MULTIPLICAND_WIDTH;

  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (A + 2 * j < WIDTH) value = value - (WIDTH'(1) << (A + 2 * j));
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  logic [A:0] single;
  logic [A:0] double;

  assign single = {multiplicand[A-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [A:0]       selected;
    logic [A:0]       signed_row;
    logic [WIDTH-1:0] placed;

    assign selected = ({(A + 1){one[j]}} & single) | ({(A + 1){two[j]}} & double);
    assign signed_row = selected ^ {(A + 1){minus[j]}};
    assign placed = WIDTH'({~signed_row[A], signed_row[A-1:0]}) << (2 * j);

    if (j == 0) begin : g_first
      assign rows[j] = placed;
    end else begin : g_next
      assign rows[j] = placed | (WIDTH'(minus[j-1]) << (2 * j - 2));
    end
  end

  assign rows[DIGITS] = CORRECTION | (WIDTH'(minus[DIGITS-1]) << (2 * DIGITS - 2));

endmodule
