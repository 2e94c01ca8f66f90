// Reciprocal seed table. For seed r0 = R0[index] it returns r0^2 and the base
// r0 * 2^17 - r0^2 * (64 + index), so that 2^20 * r1 = 2^10 * base - low * r0^2, where low is
// the mantissa below the index.
module obc_tile_seed_table (
  input  logic [5:0]  index,
  output logic [19:0] square,
  output logic [25:0] base
);

  // R0[i] = round(2^11 / (m_lo + m_hi)) in units of 2^-10, m_lo = 1 + i/64, m_hi = 1 + (i+1)/64
  function automatic int seed(int i);
    return (262144 + 129 + 2 * i) / (2 * (129 + 2 * i));
  endfunction

  function automatic logic [19:0] square_of(int i);
    return 20'(seed(i) * seed(i));
  endfunction

  function automatic logic [25:0] base_of(int i);
    return 26'(seed(i) * 131072 - seed(i) * seed(i) * (64 + i));
  endfunction

  always_comb begin
    square = '0;
    base = '0;
    for (int i = 0; i < 64; i++) begin
      if (index == 6'(i)) begin
        square = square_of(i);
        base = base_of(i);
      end
    end
  end

endmodule
