// Clock-domain crossing of control, status and counters
// CTRL bits enter the core through synchronizers. A snapshot is a toggle handshake: the APB side
// flips its request, and the core, seeing request and acknowledge differ, captures status and
// counters and sets its acknowledge equal to the request. A core reset holds the acknowledge
// unequal to the request, clears a ready level and arms a capture for the first cycle after the
// reset. That capture takes every request pending at the end of the reset, including one whose
// synchronized request changes at the releasing edge, and the ready level rises one cycle after
// it, so a request pending over a core reset completes only with a capture made after it. The
// captured word has no reset, so a core reset cannot tear it.
module obc_snapshot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         accept_enable_apb,
  input  logic         count_enable_apb,
  input  logic         snap_req_apb,
  output logic         accept_enable,
  output logic         count_enable,
  input  logic [6:0]   occupancy,
  input  logic [4:0]   in_flight,
  input  logic [31:0]  req_count,
  input  logic [31:0]  res_count,
  input  logic [31:0]  fill_count,
  input  logic [31:0]  err_count,
  output logic [139:0] snap_data,
  output logic         snap_ack_apb,
  output logic         snap_ready_apb
);

  logic         snap_req;
  logic         ack_q;
  logic         first_q;
  logic         started_q;
  logic         ready_q;
  logic         capture;
  logic [139:0] snap_q;

  // into the core
  obc_sync u_sync_accept (
    .clk      (clk),
    .data_in  (accept_enable_apb),
    .data_out (accept_enable)
  );

  obc_sync u_sync_count (
    .clk      (clk),
    .data_in  (count_enable_apb),
    .data_out (count_enable)
  );

  obc_sync u_sync_req (
    .clk      (clk),
    .data_in  (snap_req_apb),
    .data_out (snap_req)
  );

  // core capture: on a request, and always in the first cycle after a core reset
  assign capture = (first_q || (snap_req != ack_q)) && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= !snap_req;
      first_q <= 1'b1;
    end else begin
      ack_q <= snap_req;
      first_q <= 1'b0;
    end
  end

  // ready one cycle after the first capture, so that it never reaches the APB side first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      started_q <= started_q || capture;
      ready_q <= started_q;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      snap_q <= {err_count, fill_count, res_count, req_count, in_flight, occupancy};
    end
  end

  // back to the APB side
  obc_sync u_sync_ack (
    .clk      (pclk),
    .data_in  (ack_q),
    .data_out (snap_ack_apb)
  );

  obc_sync u_sync_ready (
    .clk      (pclk),
    .data_in  (ready_q),
    .data_out (snap_ready_apb)
  );

  assign snap_data = snap_q;

endmodule
