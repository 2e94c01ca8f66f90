// Box sort
// The leaf's tag and error bit are taken from the leaf FIFO when the tiles finish, in step with
// the receive registers, which already hold misses for boxes outside the count. An eight-key
// Batcher odd-even merge network sorts the keys {miss, entry, index}, two of its six layers per
// register stage. Each stage compares its inputs pairwise in parallel and lets the first
// layer's outcome pick the second layer's, so a stage holds one comparator delay.
module obc_sort (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         leaf_done,
  input  logic [13:0]  leaf_tag,
  input  logic         leaf_error,
  input  logic [7:0]   box_hit,
  input  logic [127:0] box_entry,
  output logic         result_valid,
  output logic [175:0] result_data
);

  typedef logic [19:0] key_t;

  // receive stage
  logic        valid0_q;
  logic [13:0] tag0_q;
  logic        error0_q;

  // sort stages
  logic        valid1_q;
  logic        valid2_q;
  logic        valid3_q;
  logic [13:0] tag1_q;
  logic [13:0] tag2_q;
  logic [13:0] tag3_q;
  logic        error1_q;
  logic        error2_q;
  logic        error3_q;
  logic [7:0]  mask1_q;
  logic [7:0]  mask2_q;
  logic [7:0]  mask3_q;
  logic        any3_q;
  key_t        key1_q [8];
  key_t        key2_q [8];
  key_t        key3_q [8];

  key_t        keys [8];
  key_t        layer2 [8];
  key_t        layer4 [8];
  key_t        layer6 [8];

  // first stage comparisons, one half of the keys each
  logic [1:0]  pair_low_swap;
  logic [1:0]  pair_high_swap;
  logic [1:0]  cross_02;
  logic [1:0]  cross_03;
  logic [1:0]  cross_12;
  logic [1:0]  cross_13;
  logic [1:0]  merge_low_swap;
  logic [1:0]  merge_high_swap;
  key_t        half_min_low [2];
  key_t        half_max_low [2];
  key_t        half_min_high [2];
  key_t        half_max_high [2];

  // second stage comparisons
  logic        swap_12;
  logic        swap_56;
  logic        swap_04;
  logic        swap_37;
  logic        cross_15;
  logic        cross_16;
  logic        cross_25;
  logic        cross_26;
  logic        swap_15;
  logic        swap_26;
  key_t        low_12;
  key_t        high_12;
  key_t        low_56;
  key_t        high_56;

  // third stage comparisons
  logic        swap_24;
  logic        swap_35;
  logic        cross_1_2;
  logic        cross_1_4;
  logic        cross_3_2;
  logic        cross_3_4;
  logic        cross_5_2;
  logic        cross_5_4;
  logic        cross_3_6;
  logic        cross_5_6;
  logic        swap_1_2;
  logic        swap_3_4;
  logic        swap_5_6;
  key_t        low_24;
  key_t        high_24;
  key_t        low_35;
  key_t        high_35;

  always_ff @(posedge clk) begin
    if (leaf_done) begin
      tag0_q <= leaf_tag;
      error0_q <= leaf_error;
    end
  end

  // sort keys
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      keys[i] = {!box_hit[i], box_entry[i * 16 +: 16], 3'(i)};
    end
  end

  // layers 1 and 2, pairs (0,1) (2,3) then (0,2) (1,3) in each half
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      pair_low_swap[h] = keys[4 * h] > keys[4 * h + 1];
      pair_high_swap[h] = keys[4 * h + 2] > keys[4 * h + 3];
      cross_02[h] = keys[4 * h] > keys[4 * h + 2];
      cross_03[h] = keys[4 * h] > keys[4 * h + 3];
      cross_12[h] = keys[4 * h + 1] > keys[4 * h + 2];
      cross_13[h] = keys[4 * h + 1] > keys[4 * h + 3];

      half_min_low[h] = pair_low_swap[h] ? keys[4 * h + 1] : keys[4 * h];
      half_max_low[h] = pair_low_swap[h] ? keys[4 * h] : keys[4 * h + 1];
      half_min_high[h] = pair_high_swap[h] ? keys[4 * h + 3] : keys[4 * h + 2];
      half_max_high[h] = pair_high_swap[h] ? keys[4 * h + 2] : keys[4 * h + 3];

      if (pair_low_swap[h]) begin
        merge_low_swap[h] = pair_high_swap[h] ? cross_13[h] : cross_12[h];
        merge_high_swap[h] = pair_high_swap[h] ? cross_02[h] : cross_03[h];
      end else begin
        merge_low_swap[h] = pair_high_swap[h] ? cross_03[h] : cross_02[h];
        merge_high_swap[h] = pair_high_swap[h] ? cross_12[h] : cross_13[h];
      end

      layer2[4 * h] = merge_low_swap[h] ? half_min_high[h] : half_min_low[h];
      layer2[4 * h + 2] = merge_low_swap[h] ? half_min_low[h] : half_min_high[h];
      layer2[4 * h + 1] = merge_high_swap[h] ? half_max_high[h] : half_max_low[h];
      layer2[4 * h + 3] = merge_high_swap[h] ? half_max_low[h] : half_max_high[h];
    end
  end

  // layers 3 and 4, pairs (1,2) (5,6) then (0,4) (1,5) (2,6) (3,7)
  always_comb begin
    swap_12 = key1_q[1] > key1_q[2];
    swap_56 = key1_q[5] > key1_q[6];
    swap_04 = key1_q[0] > key1_q[4];
    swap_37 = key1_q[3] > key1_q[7];
    cross_15 = key1_q[1] > key1_q[5];
    cross_16 = key1_q[1] > key1_q[6];
    cross_25 = key1_q[2] > key1_q[5];
    cross_26 = key1_q[2] > key1_q[6];

    low_12 = swap_12 ? key1_q[2] : key1_q[1];
    high_12 = swap_12 ? key1_q[1] : key1_q[2];
    low_56 = swap_56 ? key1_q[6] : key1_q[5];
    high_56 = swap_56 ? key1_q[5] : key1_q[6];

    if (swap_12) begin
      swap_15 = swap_56 ? cross_26 : cross_25;
      swap_26 = swap_56 ? cross_15 : cross_16;
    end else begin
      swap_15 = swap_56 ? cross_16 : cross_15;
      swap_26 = swap_56 ? cross_25 : cross_26;
    end

    layer4[0] = swap_04 ? key1_q[4] : key1_q[0];
    layer4[4] = swap_04 ? key1_q[0] : key1_q[4];
    layer4[3] = swap_37 ? key1_q[7] : key1_q[3];
    layer4[7] = swap_37 ? key1_q[3] : key1_q[7];
    layer4[1] = swap_15 ? low_56 : low_12;
    layer4[5] = swap_15 ? low_12 : low_56;
    layer4[2] = swap_26 ? high_56 : high_12;
    layer4[6] = swap_26 ? high_12 : high_56;
  end

  // layers 5 and 6, pairs (2,4) (3,5) then (1,2) (3,4) (5,6)
  always_comb begin
    swap_24 = key2_q[2] > key2_q[4];
    swap_35 = key2_q[3] > key2_q[5];
    cross_1_2 = key2_q[1] > key2_q[2];
    cross_1_4 = key2_q[1] > key2_q[4];
    cross_3_2 = key2_q[3] > key2_q[2];
    cross_3_4 = key2_q[3] > key2_q[4];
    cross_5_2 = key2_q[5] > key2_q[2];
    cross_5_4 = key2_q[5] > key2_q[4];
    cross_3_6 = key2_q[3] > key2_q[6];
    cross_5_6 = key2_q[5] > key2_q[6];

    low_24 = swap_24 ? key2_q[4] : key2_q[2];
    high_24 = swap_24 ? key2_q[2] : key2_q[4];
    low_35 = swap_35 ? key2_q[5] : key2_q[3];
    high_35 = swap_35 ? key2_q[3] : key2_q[5];

    swap_1_2 = swap_24 ? cross_1_4 : cross_1_2;
    if (swap_35) begin
      swap_3_4 = swap_24 ? cross_5_2 : cross_5_4;
    end else begin
      swap_3_4 = swap_24 ? cross_3_2 : cross_3_4;
    end
    swap_5_6 = swap_35 ? cross_3_6 : cross_5_6;

    layer6[0] = key2_q[0];
    layer6[1] = swap_1_2 ? low_24 : key2_q[1];
    layer6[2] = swap_1_2 ? key2_q[1] : low_24;
    layer6[3] = swap_3_4 ? high_24 : low_35;
    layer6[4] = swap_3_4 ? low_35 : high_24;
    layer6[5] = swap_5_6 ? key2_q[6] : high_35;
    layer6[6] = swap_5_6 ? high_35 : key2_q[6];
    layer6[7] = key2_q[7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
    end else begin
      valid0_q <= leaf_done;
      valid1_q <= valid0_q;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid0_q) begin
      key1_q <= layer2;
      mask1_q <= box_hit;
      tag1_q <= tag0_q;
      error1_q <= error0_q;
    end
    if (valid1_q) begin
      key2_q <= layer4;
      mask2_q <= mask1_q;
      tag2_q <= tag1_q;
      error2_q <= error1_q;
    end
    if (valid2_q) begin
      key3_q <= layer6;
      mask3_q <= mask2_q;
      any3_q <= mask2_q != 8'd0;
      tag3_q <= tag2_q;
      error3_q <= error2_q;
    end
  end

  // result word
  always_comb begin
    result_data[7:0] = mask3_q;
    for (int k = 0; k < 8; k++) begin
      result_data[8 + 3 * k +: 3] = key3_q[k][2:0];
      result_data[32 + 16 * k +: 16] = key3_q[k][18:3];
    end
    result_data[173:160] = tag3_q;
    result_data[174] = any3_q;
    result_data[175] = error3_q;
  end

  assign result_valid = valid3_q;

endmodule
