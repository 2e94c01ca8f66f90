// Leading-zero count of a 32-bit word as a tree of block counts
module obc_tile_leading_zeros (
  input  logic [31:0] value,
  output logic [4:0]  count
);

  // block b of level l covers 2^l bits, with its zero flag and its count
  logic [31:0]     zero [6];
  logic [31:0][4:0] partial [6];

  for (genvar b = 0; b < 32; b++) begin : g_bit
    assign zero[0][b] = ~value[b];
    assign partial[0][b] = '0;
  end

  for (genvar l = 1; l <= 5; l++) begin : g_level
    for (genvar b = 0; b < 32 >> l; b++) begin : g_block
      logic high_zero;

      assign high_zero = zero[l-1][2*b+1];
      assign zero[l][b] = high_zero & zero[l-1][2*b];
      assign partial[l][b] = high_zero ? (5'(1 << (l - 1)) | partial[l-1][2*b]) : partial[l-1][2*b+1];
    end

    for (genvar b = 32 >> l; b < 32; b++) begin : g_unused
      assign zero[l][b] = 1'b0;
      assign partial[l][b] = '0;
    end
  end

  assign count = partial[5][0];

endmodule
