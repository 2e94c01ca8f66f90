// APB registers
// Every access completes without wait states in the APB domain, except that pready stays low in
// an APB reset. Read data and the error flag are registered in the setup phase and driven in
// the access phase. An access whose access phase an APB reset extends registers them again at
// every edge of the reset, so that it completes with the response of the registers after it. The status and counter copies
// are loaded only when the snapshot acknowledge has come back equal to the request.
module obc_apb_regs
  import obc_pkg::*;
(
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pslverr,
  output logic         accept_enable,
  output logic         count_enable,
  output logic         snap_req,
  input  logic         snap_ack,
  input  logic         snap_ready,
  input  logic [139:0] snap_data
);

  localparam logic [2:0] ADDR_ID = 3'd0;
  localparam logic [2:0] ADDR_CTRL = 3'd1;
  localparam logic [2:0] ADDR_SNAP = 3'd2;
  localparam logic [2:0] ADDR_STATUS = 3'd3;
  localparam logic [2:0] ADDR_REQ_COUNT = 3'd4;
  localparam logic [2:0] ADDR_RES_COUNT = 3'd5;
  localparam logic [2:0] ADDR_FILL_COUNT = 3'd6;
  localparam logic [2:0] ADDR_ERR_COUNT = 3'd7;

  logic         accept_enable_q;
  logic         count_enable_q;
  logic         req_q;
  logic         busy_q;
  logic         valid_q;
  logic [139:0] copy_q;
  logic [31:0]  prdata_q;
  logic         pslverr_q;
  logic [2:0]   index;
  logic         mapped;
  logic         writable;
  logic         error;
  logic         load;
  logic         write;
  logic         complete;
  logic [31:0]  read_value;

  assign index = paddr[4:2];
  assign mapped = (paddr[11:5] == 7'd0) && (paddr[1:0] == 2'd0);
  assign writable = (index == ADDR_CTRL) || (index == ADDR_SNAP);
  assign error = !mapped || (pwrite && !writable);
  assign load = psel && (!penable || !rst_n);
  assign write = psel && penable && pwrite && mapped && writable;
  assign complete = busy_q && snap_ready && (snap_ack == req_q);

  always_comb begin
    case (index)
      ADDR_ID:         read_value = {16'h0b0c, 12'd0, 4'(BOX_II)};
      ADDR_CTRL:       read_value = {30'd0, count_enable_q, accept_enable_q};
      ADDR_SNAP:       read_value = {30'd0, valid_q, busy_q};
      ADDR_STATUS:     read_value = {19'd0, copy_q[11:7], 1'b0, copy_q[6:0]};
      ADDR_REQ_COUNT:  read_value = copy_q[43:12];
      ADDR_RES_COUNT:  read_value = copy_q[75:44];
      ADDR_FILL_COUNT: read_value = copy_q[107:76];
      ADDR_ERR_COUNT:  read_value = copy_q[139:108];
    endcase
  end

  // read data and error of the coming access phase, or of an access phase held in reset
  always_ff @(posedge pclk) begin
    if (load) begin
      prdata_q <= error ? 32'd0 : read_value;
    end
  end

  always_ff @(posedge pclk) begin
    if (load) begin
      pslverr_q <= error;
    end else if (!rst_n) begin
      pslverr_q <= 1'b0;
    end
  end

  // control and snapshot request
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      accept_enable_q <= 1'b1;
      count_enable_q <= 1'b1;
      req_q <= 1'b0;
      busy_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      if (write && (index == ADDR_CTRL)) begin
        accept_enable_q <= pwdata[0];
        count_enable_q <= pwdata[1];
      end
      if (write && (index == ADDR_SNAP) && pwdata[0] && !busy_q) begin
        req_q <= !req_q;
        busy_q <= 1'b1;
        valid_q <= 1'b0;
      end else if (complete) begin
        busy_q <= 1'b0;
        valid_q <= 1'b1;
      end
    end
  end

  // status and counter copies
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      copy_q <= '0;
    end else if (complete) begin
      copy_q <= snap_data;
    end
  end

  assign accept_enable = accept_enable_q;
  assign count_enable = count_enable_q;
  assign snap_req = req_q;
  assign prdata = prdata_q;
  assign pslverr = pslverr_q;

endmodule
