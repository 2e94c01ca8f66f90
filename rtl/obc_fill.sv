// Fill register and bank write scheduling
// A fill is held in one register until its bank write. The write goes to the feeders in any
// cycle whose next cycle has no leaf read, so it reaches the bank two or three cycles after the
// handshake, ahead of the bank read of any request accepted in the same cycle or later.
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
  logic         write_q;
  logic         read_next_q;
  logic [10:0]  addr_q;
  logic [127:0] record_q;

  // a leaf read is one cycle behind issue_valid, the same as in the feeders
  assign fill_go = valid_q && !write_q && !read_next_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      read_next_q <= 1'b0;
    end else begin
      valid_q <= fill_accept || (valid_q && !write_q);
      write_q <= fill_go;
      read_next_q <= issue_valid;
    end
  end

  // the record stays on the bank data pins through the write cycle
  always_ff @(posedge clk) begin
    if (fill_accept) begin
      addr_q <= fill_addr;
      record_q <= fill_data;
    end
  end

  assign ready = !valid_q || write_q;
  assign fill_bank = addr_q[10:8];
  assign fill_slot = addr_q[7:0];
  assign fill_record = record_q;

endmodule
