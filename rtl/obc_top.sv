// Dandong-OBC top
// Requests enter the queue, leave it one leaf per BOX_II cycles at most and fan out to four
// column feeders, each of which reads its two banks and starts its two tiles. The tiles' results
// come back through the column receive registers to the sort and the result buffer. Each bank
// and tile is instantiated here by name for the floorplan.
module obc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [159:0] req_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [175:0] res_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [10:0]  fill_addr,
  input  logic [127:0] fill_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // resets
  logic         rst_sync_n;
  logic         rst_int_n;
  logic         prst_sync_n;
  logic         prst_int_n;
  logic         core_open;
  logic         apb_open;

  // ports
  logic         queue_ready;
  logic         req_accept;
  logic         req_error;
  logic         fill_raw_ready;
  logic         fill_accept;
  logic         result_raw_valid;
  logic         res_taken;
  logic         apb_error;

  // queue and issue
  logic         queued_allow;
  logic         bypass_allow;
  logic         queued_issue;
  logic         bypass_issue;
  logic         load_valid;
  logic [159:0] load_data;
  logic [6:0]   occupancy;
  logic         issue_valid;
  logic [133:0] issue_ray;
  logic [7:0]   issue_slot;
  logic [13:0]  leaf_tag;
  logic         leaf_error;
  logic [7:0]   leaf_enable;
  logic [4:0]   in_flight;

  // fill
  logic         fill_go;
  logic [2:0]   fill_bank;
  logic [7:0]   fill_slot;
  logic [127:0] fill_record;

  // columns, banks and tiles
  logic [7:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr [4];
  logic [127:0] bank_rdata [8];
  logic [3:0]   tile_rst_n;
  logic [3:0]   tile_clk_en;
  logic [3:0]   tile_in_valid;
  logic [133:0] tile_ray [4];
  logic [7:0]   tile_out_valid;
  logic [7:0]   tile_out_hit;
  logic [15:0]  tile_out_entry [8];
  logic [7:0]   recv_hit;
  logic [127:0] recv_entry;

  // sort and results
  logic         sorted_valid;
  logic [175:0] sorted_data;

  // control and status
  logic         accept_enable_apb;
  logic         count_enable_apb;
  logic         accept_enable;
  logic         count_enable;
  logic         snap_req_apb;
  logic         snap_ack_apb;
  logic         snap_ready_apb;
  logic [139:0] snap_data;
  logic [31:0]  req_count;
  logic [31:0]  res_count;
  logic [31:0]  fill_count;
  logic [31:0]  err_count;

  // core reset
  obc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_int_n <= rst_sync_n;
  end

  // APB reset
  obc_reset_sync u_preset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (prst_sync_n)
  );

  always_ff @(posedge pclk) begin
    prst_int_n <= prst_sync_n;
  end

  // ready and valid ports close at once with the synchronizer and reopen after the internal reset
  assign core_open = rst_sync_n && rst_int_n;
  assign apb_open = prst_sync_n && prst_int_n;

  assign req_ready = queue_ready && core_open;
  assign req_accept = req_valid && req_ready;
  assign req_error = (req_data[145:142] == 4'd0) || (req_data[145:142] > 4'd8);
  assign fill_ready = fill_raw_ready && core_open;
  assign fill_accept = fill_valid && fill_ready;
  assign res_valid = result_raw_valid && core_open;
  assign res_taken = res_valid && res_ready;
  assign pready = apb_open;
  assign pslverr = apb_error && apb_open;

  // the top's own chains are stitched by the flow
  assign scan_out[3:0] = 4'd0;

  // request queue
  obc_req_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_int_n),
    .accept_enable (accept_enable),
    .req_accept    (req_accept),
    .req_data      (req_data),
    .ready         (queue_ready),
    .queued_allow  (queued_allow),
    .bypass_allow  (bypass_allow),
    .queued_issue  (queued_issue),
    .bypass_issue  (bypass_issue),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .occupancy     (occupancy)
  );

  // issue
  obc_issue u_issue (
    .clk          (clk),
    .rst_n        (rst_int_n),
    .queued_issue (queued_issue),
    .bypass_issue (bypass_issue),
    .queued_allow (queued_allow),
    .bypass_allow (bypass_allow),
    .load_valid   (load_valid),
    .load_data    (load_data),
    .result_taken (res_taken),
    .issue_valid  (issue_valid),
    .issue_ray    (issue_ray),
    .issue_slot   (issue_slot),
    .leaf_done    (tile_out_valid[0]),
    .leaf_tag     (leaf_tag),
    .leaf_error   (leaf_error),
    .leaf_enable  (leaf_enable),
    .in_flight    (in_flight)
  );

  // fill
  obc_fill u_fill (
    .clk         (clk),
    .rst_n       (rst_int_n),
    .fill_accept (fill_accept),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .ready       (fill_raw_ready),
    .issue_valid (issue_valid),
    .fill_go     (fill_go),
    .fill_bank   (fill_bank),
    .fill_slot   (fill_slot),
    .fill_record (fill_record)
  );

  // column 0
  obc_feeder #(
    .COLUMN (0)
  ) u_feeder0 (
    .clk             (clk),
    .rst_n           (rst_int_n),
    .issue_valid     (issue_valid),
    .issue_ray       (issue_ray),
    .issue_slot      (issue_slot),
    .fill_go         (fill_go),
    .fill_bank       (fill_bank),
    .fill_slot       (fill_slot),
    .upper_ce        (bank_ce[0]),
    .lower_ce        (bank_ce[1]),
    .bank_we         (bank_we[0]),
    .bank_addr       (bank_addr[0]),
    .tile_rst_n      (tile_rst_n[0]),
    .tile_clk_en     (tile_clk_en[0]),
    .tile_in_valid   (tile_in_valid[0]),
    .tile_ray        (tile_ray[0]),
    .upper_out_valid (tile_out_valid[0]),
    .upper_out_hit   (tile_out_hit[0]),
    .upper_out_entry (tile_out_entry[0]),
    .lower_out_valid (tile_out_valid[1]),
    .lower_out_hit   (tile_out_hit[1]),
    .lower_out_entry (tile_out_entry[1]),
    .upper_enable    (leaf_enable[0]),
    .lower_enable    (leaf_enable[1]),
    .recv_hit        (recv_hit[1:0]),
    .recv_entry      (recv_entry[31:0])
  );

  obc_bank_ram u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (fill_record),
    .rdata (bank_rdata[0])
  );

  obc_tile u_tile0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .clk_en    (tile_clk_en[0]),
    .in_valid  (tile_in_valid[0]),
    .in_ray    (tile_ray[0]),
    .in_box    (bank_rdata[0][111:0]),
    .out_valid (tile_out_valid[0]),
    .out_hit   (tile_out_hit[0]),
    .out_entry (tile_out_entry[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  obc_bank_ram u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (fill_record),
    .rdata (bank_rdata[1])
  );

  obc_tile u_tile1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .clk_en    (tile_clk_en[0]),
    .in_valid  (tile_in_valid[0]),
    .in_ray    (tile_ray[0]),
    .in_box    (bank_rdata[1][111:0]),
    .out_valid (tile_out_valid[1]),
    .out_hit   (tile_out_hit[1]),
    .out_entry (tile_out_entry[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  // column 1
  obc_feeder #(
    .COLUMN (1)
  ) u_feeder1 (
    .clk             (clk),
    .rst_n           (rst_int_n),
    .issue_valid     (issue_valid),
    .issue_ray       (issue_ray),
    .issue_slot      (issue_slot),
    .fill_go         (fill_go),
    .fill_bank       (fill_bank),
    .fill_slot       (fill_slot),
    .upper_ce        (bank_ce[2]),
    .lower_ce        (bank_ce[3]),
    .bank_we         (bank_we[1]),
    .bank_addr       (bank_addr[1]),
    .tile_rst_n      (tile_rst_n[1]),
    .tile_clk_en     (tile_clk_en[1]),
    .tile_in_valid   (tile_in_valid[1]),
    .tile_ray        (tile_ray[1]),
    .upper_out_valid (tile_out_valid[2]),
    .upper_out_hit   (tile_out_hit[2]),
    .upper_out_entry (tile_out_entry[2]),
    .lower_out_valid (tile_out_valid[3]),
    .lower_out_hit   (tile_out_hit[3]),
    .lower_out_entry (tile_out_entry[3]),
    .upper_enable    (leaf_enable[2]),
    .lower_enable    (leaf_enable[3]),
    .recv_hit        (recv_hit[3:2]),
    .recv_entry      (recv_entry[63:32])
  );

  obc_bank_ram u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (fill_record),
    .rdata (bank_rdata[2])
  );

  obc_tile u_tile2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .clk_en    (tile_clk_en[1]),
    .in_valid  (tile_in_valid[1]),
    .in_ray    (tile_ray[1]),
    .in_box    (bank_rdata[2][111:0]),
    .out_valid (tile_out_valid[2]),
    .out_hit   (tile_out_hit[2]),
    .out_entry (tile_out_entry[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  obc_bank_ram u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (fill_record),
    .rdata (bank_rdata[3])
  );

  obc_tile u_tile3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .clk_en    (tile_clk_en[1]),
    .in_valid  (tile_in_valid[1]),
    .in_ray    (tile_ray[1]),
    .in_box    (bank_rdata[3][111:0]),
    .out_valid (tile_out_valid[3]),
    .out_hit   (tile_out_hit[3]),
    .out_entry (tile_out_entry[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  // column 2
  obc_feeder #(
    .COLUMN (2)
  ) u_feeder2 (
    .clk             (clk),
    .rst_n           (rst_int_n),
    .issue_valid     (issue_valid),
    .issue_ray       (issue_ray),
    .issue_slot      (issue_slot),
    .fill_go         (fill_go),
    .fill_bank       (fill_bank),
    .fill_slot       (fill_slot),
    .upper_ce        (bank_ce[4]),
    .lower_ce        (bank_ce[5]),
    .bank_we         (bank_we[2]),
    .bank_addr       (bank_addr[2]),
    .tile_rst_n      (tile_rst_n[2]),
    .tile_clk_en     (tile_clk_en[2]),
    .tile_in_valid   (tile_in_valid[2]),
    .tile_ray        (tile_ray[2]),
    .upper_out_valid (tile_out_valid[4]),
    .upper_out_hit   (tile_out_hit[4]),
    .upper_out_entry (tile_out_entry[4]),
    .lower_out_valid (tile_out_valid[5]),
    .lower_out_hit   (tile_out_hit[5]),
    .lower_out_entry (tile_out_entry[5]),
    .upper_enable    (leaf_enable[4]),
    .lower_enable    (leaf_enable[5]),
    .recv_hit        (recv_hit[5:4]),
    .recv_entry      (recv_entry[95:64])
  );

  obc_bank_ram u_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (fill_record),
    .rdata (bank_rdata[4])
  );

  obc_tile u_tile4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .clk_en    (tile_clk_en[2]),
    .in_valid  (tile_in_valid[2]),
    .in_ray    (tile_ray[2]),
    .in_box    (bank_rdata[4][111:0]),
    .out_valid (tile_out_valid[4]),
    .out_hit   (tile_out_hit[4]),
    .out_entry (tile_out_entry[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20])
  );

  obc_bank_ram u_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (fill_record),
    .rdata (bank_rdata[5])
  );

  obc_tile u_tile5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .clk_en    (tile_clk_en[2]),
    .in_valid  (tile_in_valid[2]),
    .in_ray    (tile_ray[2]),
    .in_box    (bank_rdata[5][111:0]),
    .out_valid (tile_out_valid[5]),
    .out_hit   (tile_out_hit[5]),
    .out_entry (tile_out_entry[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24])
  );

  // column 3
  obc_feeder #(
    .COLUMN (3)
  ) u_feeder3 (
    .clk             (clk),
    .rst_n           (rst_int_n),
    .issue_valid     (issue_valid),
    .issue_ray       (issue_ray),
    .issue_slot      (issue_slot),
    .fill_go         (fill_go),
    .fill_bank       (fill_bank),
    .fill_slot       (fill_slot),
    .upper_ce        (bank_ce[6]),
    .lower_ce        (bank_ce[7]),
    .bank_we         (bank_we[3]),
    .bank_addr       (bank_addr[3]),
    .tile_rst_n      (tile_rst_n[3]),
    .tile_clk_en     (tile_clk_en[3]),
    .tile_in_valid   (tile_in_valid[3]),
    .tile_ray        (tile_ray[3]),
    .upper_out_valid (tile_out_valid[6]),
    .upper_out_hit   (tile_out_hit[6]),
    .upper_out_entry (tile_out_entry[6]),
    .lower_out_valid (tile_out_valid[7]),
    .lower_out_hit   (tile_out_hit[7]),
    .lower_out_entry (tile_out_entry[7]),
    .upper_enable    (leaf_enable[6]),
    .lower_enable    (leaf_enable[7]),
    .recv_hit        (recv_hit[7:6]),
    .recv_entry      (recv_entry[127:96])
  );

  obc_bank_ram u_bank6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (fill_record),
    .rdata (bank_rdata[6])
  );

  obc_tile u_tile6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .clk_en    (tile_clk_en[3]),
    .in_valid  (tile_in_valid[3]),
    .in_ray    (tile_ray[3]),
    .in_box    (bank_rdata[6][111:0]),
    .out_valid (tile_out_valid[6]),
    .out_hit   (tile_out_hit[6]),
    .out_entry (tile_out_entry[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28])
  );

  obc_bank_ram u_bank7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (fill_record),
    .rdata (bank_rdata[7])
  );

  obc_tile u_tile7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .clk_en    (tile_clk_en[3]),
    .in_valid  (tile_in_valid[3]),
    .in_ray    (tile_ray[3]),
    .in_box    (bank_rdata[7][111:0]),
    .out_valid (tile_out_valid[7]),
    .out_hit   (tile_out_hit[7]),
    .out_entry (tile_out_entry[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[35:32]),
    .scan_out  (scan_out[35:32])
  );

  // sort
  obc_sort u_sort (
    .clk          (clk),
    .rst_n        (rst_int_n),
    .leaf_done    (tile_out_valid[0]),
    .leaf_tag     (leaf_tag),
    .leaf_error   (leaf_error),
    .box_hit      (recv_hit),
    .box_entry    (recv_entry),
    .result_valid (sorted_valid),
    .result_data  (sorted_data)
  );

  // result buffer
  obc_result_buffer u_resbuf (
    .clk          (clk),
    .rst_n        (rst_int_n),
    .write_valid  (sorted_valid),
    .write_data   (sorted_data),
    .result_taken (res_taken),
    .out_valid    (result_raw_valid),
    .out_data     (res_data)
  );

  // counters
  obc_counters u_counters (
    .clk          (clk),
    .rst_n        (rst_int_n),
    .count_enable (count_enable),
    .req_accept   (req_accept),
    .req_error    (req_error),
    .res_taken    (res_taken),
    .fill_accept  (fill_accept),
    .req_count    (req_count),
    .res_count    (res_count),
    .fill_count   (fill_count),
    .err_count    (err_count)
  );

  // clock-domain crossing
  obc_snapshot u_cdc (
    .clk               (clk),
    .rst_n             (rst_int_n),
    .pclk              (pclk),
    .accept_enable_apb (accept_enable_apb),
    .count_enable_apb  (count_enable_apb),
    .snap_req_apb      (snap_req_apb),
    .accept_enable     (accept_enable),
    .count_enable      (count_enable),
    .occupancy         (occupancy),
    .in_flight         (in_flight),
    .req_count         (req_count),
    .res_count         (res_count),
    .fill_count        (fill_count),
    .err_count         (err_count),
    .snap_data         (snap_data),
    .snap_ack_apb      (snap_ack_apb),
    .snap_ready_apb    (snap_ready_apb)
  );

  // APB registers
  obc_apb_regs u_apb (
    .pclk          (pclk),
    .rst_n         (prst_int_n),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pslverr       (apb_error),
    .accept_enable (accept_enable_apb),
    .count_enable  (count_enable_apb),
    .snap_req      (snap_req_apb),
    .snap_ack      (snap_ack_apb),
    .snap_ready    (snap_ready_apb),
    .snap_data     (snap_data)
  );

endmodule
