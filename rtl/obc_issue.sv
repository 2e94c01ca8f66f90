// Leaf issue
// One credit is held for each result buffer entry, and a leaf issues only with a credit and at
// least BOX_II cycles after the previous issue register load. A queued issue loads two cycles
// after its decision, so its load slot is reserved and a bypass around it is held off. The tag,
// count and count error of each leaf wait in a FIFO until its boxes come back from the tiles,
// when the count is decoded into the box enables of the receive registers.
module obc_issue
  import obc_pkg::*;
  import obc_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         queued_issue,
  input  logic         bypass_issue,
  output logic         queued_allow,
  output logic         bypass_allow,
  input  logic         load_valid,
  input  logic [159:0] load_data,
  input  logic         result_taken,
  output logic         issue_valid,
  output logic [133:0] issue_ray,
  output logic [7:0]   issue_slot,
  input  logic         leaf_done,
  output logic [13:0]  leaf_tag,
  output logic         leaf_error,
  output logic [7:0]   leaf_enable,
  output logic [4:0]   in_flight
);

  logic [4:0]   credit_q;
  logic         credit_return_q;
  logic [2:0]   load_hold_q;
  logic         issue_valid_q;
  logic [133:0] ray_q;
  logic [7:0]   slot_q;
  logic [18:0]  leaf_q [CREDITS];
  logic [3:0]   push_ptr_q;
  logic [3:0]   pop_ptr_q;
  logic         decided;
  logic [3:0]   load_count;
  logic         load_error;
  logic [3:0]   pop_next;
  logic [18:0]  next_leaf;
  logic [7:0]   next_enable;
  logic [13:0]  head_tag_q;
  logic         head_error_q;
  logic [7:0]   head_enable_q;

  assign decided = queued_issue || bypass_issue;

  // a load at the end of cycle t keeps further loads out of cycles t+1 .. t+BOX_II-1
  assign queued_allow = (credit_q != 5'd0) && (load_hold_q <= 3'd2);
  assign bypass_allow = (credit_q != 5'd0) && (load_hold_q == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 5'(CREDITS);
      credit_return_q <= 1'b0;
      load_hold_q <= 3'd0;
      issue_valid_q <= 1'b0;
      push_ptr_q <= 4'd0;
      pop_ptr_q <= 4'd0;
    end else begin
      credit_q <= credit_q - {4'd0, decided} + {4'd0, credit_return_q};
      credit_return_q <= result_taken;
      if (bypass_issue) begin
        load_hold_q <= 3'(BOX_II - 1);
      end else if (queued_issue) begin
        load_hold_q <= 3'(BOX_II + 1);
      end else if (load_hold_q != 3'd0) begin
        load_hold_q <= load_hold_q - 3'd1;
      end
      issue_valid_q <= load_valid;
      if (load_valid) begin
        push_ptr_q <= push_ptr_q + 4'd1;
      end
      pop_ptr_q <= pop_next;
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (load_valid) begin
      ray_q <= load_data[133:0];
      slot_q <= load_data[141:134];
    end
  end

  // leaf FIFO
  assign load_count = load_data[145:142];
  assign load_error = (load_count == 4'd0) || (load_count > 4'd8);

  always_ff @(posedge clk) begin
    if (load_valid) begin
      leaf_q[push_ptr_q] <= {load_error, load_count, load_data[159:146]};
    end
  end

  assign issue_valid = issue_valid_q;
  assign issue_ray = ray_q;
  assign issue_slot = slot_q;

  // FIFO head register, reloaded every cycle since an entry is written long before it is read
  assign pop_next = pop_ptr_q + {3'd0, leaf_done};
  assign next_leaf = leaf_q[pop_next];

  // boxes at or past the count, and all boxes of a count error, are masked
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      next_enable[i] = !next_leaf[18] && (4'(i) < next_leaf[17:14]);
    end
  end

  always_ff @(posedge clk) begin
    head_tag_q <= next_leaf[13:0];
    head_error_q <= next_leaf[18];
    head_enable_q <= next_enable;
  end

  assign leaf_tag = head_tag_q;
  assign leaf_error = head_error_q;
  assign leaf_enable = head_enable_q;
  assign in_flight = 5'(CREDITS) - credit_q;

endmodule
