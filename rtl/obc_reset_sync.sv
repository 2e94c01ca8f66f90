// Reset synchronizer, asserted asynchronously and released on the clock
module obc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // scan shift drives the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : stage_q[1];

endmodule
