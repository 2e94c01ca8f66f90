// Event counters of the core
module obc_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_enable,
  input  logic        req_accept,
  input  logic        req_error,
  input  logic        res_taken,
  input  logic        fill_accept,
  output logic [31:0] req_count,
  output logic [31:0] res_count,
  output logic [31:0] fill_count,
  output logic [31:0] err_count
);

  logic        req_seen_q;
  logic        err_seen_q;
  logic        res_seen_q;
  logic        fill_seen_q;
  logic [31:0] req_count_q;
  logic [31:0] res_count_q;
  logic [31:0] fill_count_q;
  logic [31:0] err_count_q;

  // port events are registered before they count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen_q <= 1'b0;
      err_seen_q <= 1'b0;
      res_seen_q <= 1'b0;
      fill_seen_q <= 1'b0;
      req_count_q <= 32'd0;
      res_count_q <= 32'd0;
      fill_count_q <= 32'd0;
      err_count_q <= 32'd0;
    end else begin
      req_seen_q <= req_accept;
      err_seen_q <= req_accept && req_error;
      res_seen_q <= res_taken;
      fill_seen_q <= fill_accept;
      if (count_enable && req_seen_q) begin
        req_count_q <= req_count_q + 32'd1;
      end
      if (count_enable && res_seen_q) begin
        res_count_q <= res_count_q + 32'd1;
      end
      if (count_enable && fill_seen_q) begin
        fill_count_q <= fill_count_q + 32'd1;
      end
      if (count_enable && err_seen_q) begin
        err_count_q <= err_count_q + 32'd1;
      end
    end
  end

  assign req_count = req_count_q;
  assign res_count = res_count_q;
  assign fill_count = fill_count_q;
  assign err_count = err_count_q;

endmodule
