// Request queue
// Each request is five 32-bit lanes, packed eight requests to five words of the 64 x 256 SRAM.
// The tail register assembles the word being written, so the SRAM only ever writes whole words,
// and the head register keeps the word being read, so an issue needs at most one SRAM read.
// Reads win the port. A word completed while the port is taken waits in the write buffer and is
// written in the next free cycle, so the queue takes one request every cycle until it is full.
// A queued issue is decided, reads the SRAM a cycle later and loads the issue register in the
// cycle after that. A request that finds the queue empty goes straight to the issue register.
module obc_req_queue
  import obc_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept_enable,
  input  logic         req_accept,
  input  logic [159:0] req_data,
  output logic         ready,
  input  logic         queued_allow,
  input  logic         bypass_allow,
  output logic         queued_issue,
  output logic         bypass_issue,
  output logic         load_valid,
  output logic [159:0] load_data,
  output logic [6:0]   occupancy
);

  localparam int LANES = 8;

  // request register
  logic         request_valid_q;
  logic [159:0] request_q;

  // lane ring, pointers count lanes and bit 9 marks the pass
  logic [9:0]   write_ptr_q;
  logic [9:0]   read_ptr_q;
  logic [6:0]   ring_count_q;
  logic [255:0] tail_q;
  logic [255:0] head_q;
  logic         head_valid_q;
  logic         ready_q;

  // write buffer
  logic         pending_valid_q;
  logic [5:0]   pending_addr_q;
  logic [255:0] pending_q;

  // read pipeline, fetch is the SRAM read cycle and deliver the cycle of its data
  logic         fetch_issue_q;
  logic         fetch_read_q;
  logic         fetch_refill_q;
  logic [5:0]   fetch_addr_q;
  logic [7:0]   fetch_ram_lanes_q;
  logic [2:0]   fetch_offset_q;
  logic         deliver_issue_q;
  logic         deliver_read_q;
  logic [7:0]   deliver_ram_lanes_q;
  logic [2:0]   deliver_offset_q;

  logic [6:0]   read_word;
  logic [2:0]   read_offset;
  logic [6:0]   write_word;
  logic [2:0]   write_offset;
  logic         first_in_tail;
  logic         second_in_tail;
  logic         straddle;
  logic         needs_head;
  logic         needs_read;
  logic         waiting;
  logic         refill;
  logic         read_now;
  logic [5:0]   read_addr;
  logic [7:0]   low_lanes;
  logic [7:0]   ram_lanes;
  logic [7:0]   tail_lanes;
  logic         head_valid_next;

  logic         completes;
  logic         push;
  logic         word_done;
  logic         write_pending;
  logic         write_direct;
  logic         to_pending;
  logic [31:0]  request_lane [LANES];
  logic [255:0] placed;
  logic [7:0]   placed_lanes;
  logic [255:0] tail_next;
  logic [255:0] write_word_data;
  logic [255:0] ram_data;
  logic [255:0] head_next;
  logic [255:0] source;
  logic [2:0]   source_lane;
  logic [159:0] queue_out;

  logic [6:0]   ring_count_next;
  logic         ready_next;

  assign read_word = read_ptr_q[9:3];
  assign read_offset = read_ptr_q[2:0];
  assign write_word = write_ptr_q[9:3];
  assign write_offset = write_ptr_q[2:0];

  // where the oldest request lies
  assign first_in_tail = read_word == write_word;
  assign second_in_tail = (read_word + 7'd1) == write_word;
  assign straddle = read_offset[2];
  assign needs_head = (read_offset != 3'd0) && !first_in_tail;
  assign needs_read = !first_in_tail && ((read_offset == 3'd0) || (straddle && !second_in_tail));

  // issue or refill decision
  assign waiting = (ring_count_q != 7'd0) && !fetch_refill_q;
  assign refill = waiting && needs_head && !head_valid_q;
  assign queued_issue = waiting && queued_allow && !(needs_head && !head_valid_q);
  assign read_now = refill || (queued_issue && needs_read);
  assign read_addr = read_word[5:0] + {5'd0, straddle && head_valid_q};

  // lanes 0 .. read_offset - 4 of the next word
  assign low_lanes = {4'd0, read_offset[1:0] == 2'd3, read_offset[1:0] >= 2'd2, read_offset[1:0] >= 2'd1, 1'b1};
  assign ram_lanes = !needs_read ? 8'h00 : ((read_offset == 3'd0) ? 8'h1f : low_lanes);
  assign tail_lanes = first_in_tail ? 8'hff : ((straddle && second_in_tail) ? low_lanes : 8'h00);

  always_comb begin
    if (refill) begin
      head_valid_next = 1'b1;
    end else if (queued_issue) begin
      head_valid_next = needs_read || (needs_head && (read_offset <= 3'd2));
    end else begin
      head_valid_next = head_valid_q;
    end
  end

  // push and write, the buffered word goes before a newly completed one
  assign completes = write_offset >= 3'd3;
  assign bypass_issue = request_valid_q && (ring_count_q == 7'd0) && bypass_allow;
  assign push = request_valid_q && !bypass_issue;
  assign word_done = push && completes;
  assign write_pending = pending_valid_q && !fetch_read_q;
  assign write_direct = word_done && !fetch_read_q && !pending_valid_q;
  assign to_pending = word_done && (fetch_read_q || pending_valid_q);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      request_lane[j] = (j < 5) ? request_q[(j % 5) * 32 +: 32] : 32'd0;
    end
  end

  // lanes of the request placed from write_offset on, wrapping into the next word
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      placed[p * 32 +: 32] = request_lane[3'(p) - write_offset];
      placed_lanes[p] = (3'(p) - write_offset) <= 3'd4;
      tail_next[p * 32 +: 32] = placed_lanes[p] ? placed[p * 32 +: 32] : tail_q[p * 32 +: 32];
      write_word_data[p * 32 +: 32] = (3'(p) >= write_offset) ? tail_next[p * 32 +: 32] : tail_q[p * 32 +: 32];
    end
  end

  obc_queue_ram u_ram (
    .clk   (clk),
    .ce    (fetch_read_q || write_pending || write_direct),
    .we    (write_pending || write_direct),
    .addr  (fetch_read_q ? fetch_addr_q : (pending_valid_q ? pending_addr_q : write_word[5:0])),
    .wdata (pending_valid_q ? pending_q : write_word_data),
    .rdata (ram_data)
  );

  // tail lanes of an issue are copied to the head when it is decided, since the tail may move on
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      if (queued_issue && tail_lanes[p]) begin
        head_next[p * 32 +: 32] = tail_q[p * 32 +: 32];
      end else if (deliver_read_q) begin
        head_next[p * 32 +: 32] = ram_data[p * 32 +: 32];
      end else begin
        head_next[p * 32 +: 32] = head_q[p * 32 +: 32];
      end
    end
  end

  // issued request from head and SRAM lanes
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      source[p * 32 +: 32] = deliver_ram_lanes_q[p] ? ram_data[p * 32 +: 32] : head_q[p * 32 +: 32];
    end
    for (int j = 0; j < 5; j++) begin
      source_lane = 3'(j) + deliver_offset_q;
      queue_out[j * 32 +: 32] = source[source_lane * 32 +: 32];
    end
  end

  assign load_valid = bypass_issue || deliver_issue_q;
  assign load_data = bypass_issue ? request_q : queue_out;

  // occupancy and ready
  assign ring_count_next = ring_count_q + {6'd0, push} - {6'd0, queued_issue};
  assign ready_next = accept_enable && (req_accept ? (ring_count_next < 7'(QUEUE_DEPTH - 1)) : (ring_count_next < 7'(QUEUE_DEPTH)));
  assign ready = ready_q;
  assign occupancy = ring_count_q + {6'd0, request_valid_q};

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      write_ptr_q <= 10'd0;
      read_ptr_q <= 10'd0;
      ring_count_q <= 7'd0;
      head_valid_q <= 1'b0;
      ready_q <= accept_enable;
      pending_valid_q <= 1'b0;
      fetch_issue_q <= 1'b0;
      fetch_read_q <= 1'b0;
      fetch_refill_q <= 1'b0;
      deliver_issue_q <= 1'b0;
      deliver_read_q <= 1'b0;
    end else begin
      request_valid_q <= req_accept;
      if (push) begin
        write_ptr_q <= write_ptr_q + 10'd5;
      end
      if (queued_issue) begin
        read_ptr_q <= read_ptr_q + 10'd5;
      end
      ring_count_q <= ring_count_next;
      head_valid_q <= head_valid_next;
      ready_q <= ready_next;
      pending_valid_q <= to_pending || (pending_valid_q && !write_pending);
      fetch_issue_q <= queued_issue;
      fetch_read_q <= read_now;
      fetch_refill_q <= refill;
      deliver_issue_q <= fetch_issue_q;
      deliver_read_q <= fetch_read_q;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (req_accept) begin
      request_q <= req_data;
    end
    if (push) begin
      tail_q <= tail_next;
    end
    if (to_pending) begin
      pending_q <= write_word_data;
      pending_addr_q <= write_word[5:0];
    end
    head_q <= head_next;
    fetch_addr_q <= read_addr;
    fetch_ram_lanes_q <= ram_lanes;
    fetch_offset_q <= read_offset;
    deliver_ram_lanes_q <= fetch_ram_lanes_q;
    deliver_offset_q <= fetch_offset_q;
  end

  // reads are at least two cycles apart and no more than two pushes in a row complete a word,
  // so the write buffer never has to take a word while it still holds one
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(to_pending && pending_valid_q && !write_pending));
      assert (!(fetch_read_q && read_now));
      assert (!(fetch_read_q && pending_valid_q && (fetch_addr_q == pending_addr_q)));
    end
  end

endmodule
