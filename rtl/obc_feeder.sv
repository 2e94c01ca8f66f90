// Column feeder
// The feeder takes the leaf from the issue register into its column, reads both of its banks
// at the leaf's slot and presents the ray with in_valid when the records leave the banks. In a
// cycle without a leaf read it may write a fill into one of its banks. It also holds the reset
// copy for its two tiles and the receive registers for their results, where boxes outside the
// leaf's count are turned into misses.
module obc_feeder #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_valid,
  input  logic [133:0] issue_ray,
  input  logic [7:0]   issue_slot,
  input  logic         fill_go,
  input  logic [2:0]   fill_bank,
  input  logic [7:0]   fill_slot,
  output logic         upper_ce,
  output logic         lower_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic         tile_rst_n,
  output logic         tile_clk_en,
  output logic         tile_in_valid,
  output logic [133:0] tile_ray,
  input  logic         upper_out_valid,
  input  logic         upper_out_hit,
  input  logic [15:0]  upper_out_entry,
  input  logic         lower_out_valid,
  input  logic         lower_out_hit,
  input  logic [15:0]  lower_out_entry,
  input  logic         upper_enable,
  input  logic         lower_enable,
  output logic [1:0]   recv_hit,
  output logic [31:0]  recv_entry
);

  logic         column_valid_q;
  logic         upper_ce_q;
  logic         lower_ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic         clk_en_q;
  logic         in_valid_q;
  logic         tile_rst_n_q;
  logic [133:0] ray_q;
  logic         upper_hit_q;
  logic         lower_hit_q;
  logic [15:0]  upper_entry_q;
  logic [15:0]  lower_entry_q;
  logic         upper_hit;
  logic         lower_hit;
  logic         fill_here;
  logic         write_upper;
  logic         write_lower;

  assign fill_here = fill_go && (fill_bank[2:1] == 2'(COLUMN));
  assign write_upper = fill_here && !fill_bank[0];
  assign write_lower = fill_here && fill_bank[0];

  // leaf read has the banks, a fill takes a free cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid_q <= 1'b0;
      upper_ce_q <= 1'b0;
      lower_ce_q <= 1'b0;
      we_q <= 1'b0;
      clk_en_q <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      column_valid_q <= issue_valid;
      upper_ce_q <= column_valid_q || write_upper;
      lower_ce_q <= column_valid_q || write_lower;
      we_q <= !column_valid_q && fill_here;
      clk_en_q <= column_valid_q;
      in_valid_q <= clk_en_q;
    end
  end

  // the issue register holds a leaf for BOX_II cycles, so the column copy is taken in the second
  always_ff @(posedge clk) begin
    if (column_valid_q) begin
      ray_q <= issue_ray;
    end
    if (column_valid_q || fill_here) begin
      addr_q <= column_valid_q ? issue_slot : fill_slot;
    end
  end

  // tile reset copy
  always_ff @(posedge clk) begin
    tile_rst_n_q <= rst_n;
  end

  // receive registers, boxes outside the count become misses
  assign upper_hit = upper_out_hit && upper_enable;
  assign lower_hit = lower_out_hit && lower_enable;

  always_ff @(posedge clk) begin
    if (upper_out_valid) begin
      upper_hit_q <= upper_hit;
      upper_entry_q <= upper_hit ? upper_out_entry : 16'hffff;
    end
    if (lower_out_valid) begin
      lower_hit_q <= lower_hit;
      lower_entry_q <= lower_hit ? lower_out_entry : 16'hffff;
    end
  end

  assign upper_ce = upper_ce_q;
  assign lower_ce = lower_ce_q;
  assign bank_we = we_q;
  assign bank_addr = addr_q;
  assign tile_rst_n = tile_rst_n_q;
  assign tile_clk_en = clk_en_q;
  assign tile_in_valid = in_valid_q;
  assign tile_ray = ray_q;
  assign recv_hit = {lower_hit_q, upper_hit_q};
  assign recv_entry = {lower_entry_q, upper_entry_q};

endmodule
