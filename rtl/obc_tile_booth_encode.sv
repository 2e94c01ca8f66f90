// Radix-4 Booth digits of a multiplier, each 0, +-1 or +-2 and given as one, two and minus.
// The negate input flips the sign of every digit, giving the digits of -multiplier.
module obc_tile_booth_encode #(
  parameter int WIDTH = 8,
  parameter bit SIGNED = 1'b1,
  localparam int DIGITS = SIGNED ? (WIDTH + 1) / 2 : WIDTH / 2 + 1
) (
  input  logic [WIDTH-1:0]  multiplier,
  input  logic              negate,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two,
  output logic [DIGITS-1:0] minus
);

  logic [2*DIGITS:0] bits;

  if (2 * DIGITS > WIDTH) begin : g_extend
    logic extension;

    assign extension = SIGNED ? multiplier[WIDTH-1] : 1'b0;
    assign bits = {{(2 * DIGITS - WIDTH){extension}}, multiplier, 1'b0};
  end else begin : g_exact
    assign bits = {multiplier, 1'b0};
  end

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0] triple;

    assign triple = bits[2*j+2:2*j];
    assign one[j] = triple[1] ^ triple[0];
    assign two[j] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign minus[j] = triple[2] ^ negate;
  end

endmodule
