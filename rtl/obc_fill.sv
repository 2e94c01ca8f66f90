// Fill register and bank write scheduling
// A fill waits in the fill register until a cycle whose next cycle has no leaf read. In that
// cycle the write goes to the feeders, and at its end the record moves to the write register,
// which holds it on the banks' data pins through the write cycle. The fill register is free
// again at that edge, so the port takes one fill per cycle while no leaf read stops the writes.
// A fill reaches its bank two or three cycles after the handshake, ahead of the bank read of
// any request accepted in the same cycle or later.
module obc_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_accept,
  input  logic [10:0]  fill_addr,
  input  logic [127:0] fill_data,
  output logic         ready,
  input  logic         issue_valid,
  output logic         fill_go,
  output logic [2:0]   fill_bank,
  output logic [7:0]   fill_slot,
  output logic [127:0] fill_record
);

  logic         valid_q;
  logic         read_next_q;
  logic [10:0]  addr_q;
  logic [127:0] record_q;
  logic [127:0] write_record_q;

  // a leaf read is one cycle behind issue_valid, the same as in the feeders
  assign fill_go = valid_q && !read_next_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      read_next_q <= 1'b0;
    end else begin
      valid_q <= fill_accept || (valid_q && !fill_go);
      read_next_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      addr_q <= fill_addr;
      record_q <= fill_data;
    end
  end

  // the feeders register the bank and slot with fill_go; the record stays on the bank data
  // pins through the write cycle that follows
  always_ff @(posedge clk) begin
    if (fill_go) begin
      write_record_q <= record_q;
    end
  end

  assign ready = !valid_q || fill_go;
  assign fill_bank = addr_q[10:8];
  assign fill_slot = addr_q[7:0];
  assign fill_record = write_record_q;

endmodule
