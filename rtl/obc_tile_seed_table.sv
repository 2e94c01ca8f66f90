// Reciprocal seed table. For seed r0 = R0[index] it returns r0^2 and the base
// r0 * 2^17 - r0^2 * (64 + index), so that 2^20 * r1 = 2^10 * base - low * r0^2, where low is
// the mantissa below the index.
module obc_tile_seed_table (
  input  logic [5:0]  index,
  output logic [19:0] square,
  output logic [25:0] base
);

  localparam int SEED [64] = '{
    1016, 1001, 986, 971, 957, 943, 930, 917, 904, 892, 880, 868, 857, 846, 835, 824,
     814,  804, 794, 785, 776, 767, 758, 749, 741, 732, 724, 716, 708, 701, 694, 686,
     679,  672, 665, 659, 652, 646, 639, 633, 627, 621, 615, 610, 604, 599, 593, 588,
     583,  577, 572, 567, 563, 558, 553, 548, 544, 539, 535, 531, 526, 522, 518, 514
  };

  function automatic logic [19:0] square_of(int i);
    return 20'(SEED[i] * SEED[i]);
  endfunction

  function automatic logic [25:0] base_of(int i);
    return 26'(SEED[i] * 131072 - SEED[i] * SEED[i] * (64 + i));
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
