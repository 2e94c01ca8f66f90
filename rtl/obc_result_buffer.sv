// Result buffer and output register
module obc_result_buffer
  import obc_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [175:0] write_data,
  input  logic         result_taken,
  output logic         out_valid,
  output logic [175:0] out_data
);

  logic [175:0] entry_q [CREDITS];
  logic [4:0]   write_ptr_q;
  logic [4:0]   read_ptr_q;
  logic         out_valid_q;
  logic [175:0] out_q;
  logic         empty;
  logic         out_load;

  assign empty = write_ptr_q == read_ptr_q;
  assign out_load = !empty && (!out_valid_q || result_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 5'd0;
      read_ptr_q <= 5'd0;
      out_valid_q <= 1'b0;
    end else begin
      if (write_valid) begin
        write_ptr_q <= write_ptr_q + 5'd1;
      end
      if (out_load) begin
        read_ptr_q <= read_ptr_q + 5'd1;
      end
      out_valid_q <= out_load || (out_valid_q && !result_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_q[write_ptr_q[3:0]] <= write_data;
    end
    if (out_load) begin
      out_q <= entry_q[read_ptr_q[3:0]];
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_q;

endmodule
