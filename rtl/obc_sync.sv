// Two-flop synchronizer
module obc_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= data_in;
    sync_q <= meta_q;
  end

  assign data_out = sync_q;

endmodule
