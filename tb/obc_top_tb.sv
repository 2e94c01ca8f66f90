// Dandong-OBC top-level testbench
module obc_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import obc_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SNAP = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_REQ_COUNT = 12'h010;
  localparam logic [11:0] ADDR_RES_COUNT = 12'h014;
  localparam logic [11:0] ADDR_FILL_COUNT = 12'h018;
  localparam logic [11:0] ADDR_ERR_COUNT = 12'h01C;

  // specified sizes and limits
  localparam int QUEUE_DEPTH = 102;
  localparam int CREDITS = 16;
  localparam int LATENCY_LIMIT = 32;
  localparam int TOP_SECTIONS = 11;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES = 4;
  localparam int PCLK_PS = 5000;
  localparam longint WATCHDOG_CYCLES = 120000;

  // cycles by which a counter may lag its handshake
  localparam int COUNT_SLACK = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [159:0] req_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [175:0] res_data;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [10:0]  fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  obc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string  test_name = "";
  string  cases_dir = "tests/cases";
  int     seed = 1;
  real    period_ns = 0.889;
  int     period_ps = 889;
  int     pclk_phase_ps = 0;
  int     clk_skew_ps = 222;
  int     apb_skew_ps = PCLK_PS / 4;
  realtime pclk_rise_time = 0;
  int     apb_last_waits = 0;
  longint cycle = 0;

  // failure reporting
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (test %s, clk cycle %0d, time %0t)", reason, test_name, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_skew_ps = period_ps / 4;
    forever begin
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  // pclk starts at a random phase against clk
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    pclk_phase_ps = 100 + $urandom_range(PCLK_PS - 200);
    #(pclk_phase_ps * 1ps);
    forever begin
      pclk_rise_time = $realtime;
      pclk = 1'b1;
      #((PCLK_PS / 2) * 1ps) pclk = 1'b0;
      #((PCLK_PS / 2) * 1ps);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #1ns;
    #(WATCHDOG_CYCLES * period_ps * 1ps);
    fail("watchdog expired");
  end

  // Vectors

  logic [127:0] bank_init [2048];
  logic [159:0] case_req [$];
  logic [175:0] case_res [$];
  logic [135:0] case_old [$];
  logic [135:0] case_new [$];
  bit           case_perbox [$];
  string        case_name [$];

  logic [10:0]  rec_addr [$];
  logic [127:0] rec_data [$];
  int           rec_of_addr [2048];
  longint       rec_fill_cycle [2048];
  bit           rec_unsure [2048];
  bit           rec_queued [2048];

  int requests_base, requests_size;
  int sat_base, sat_size;
  int count_base, count_size;
  int conserv_base, conserv_size;
  int fillreq_base, fillreq_size;

  function automatic string strip(input string s);
    int first;
    int last;
    first = 0;
    last = s.len() - 1;
    while (first <= last && (s.getc(first) == " " || s.getc(first) == "\t")) first++;
    while (last >= first && (s.getc(last) == " " || s.getc(last) == "\t" || s.getc(last) == "\n"
                             || s.getc(last) == "\r")) last--;
    if (last < first) return "";
    return s.substr(first, last);
  endfunction

  function automatic bit is_hex(input string s);
    byte c;
    for (int i = 0; i < s.len(); i++) begin
      c = s.getc(i);
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) return 0;
    end
    return 1;
  endfunction

  // one value per line, checked against the count file when there is one
  task automatic read_hex(input string name, input int bits, ref logic [271:0] values[$]);
    int fd;
    int expected_count;
    int line_number;
    string line;
    string path;
    logic [271:0] value;
    values.delete();
    path = {cases_dir, "/", name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      line = strip(line);
      if (line.len() == 0) continue;
      if (!is_hex(line) || line.len() > 68) fail($sformatf("%s line %0d is not a hex value", path, line_number));
      value = '0;
      if ($sscanf(line, "%h", value) != 1) fail($sformatf("%s line %0d cannot be read", path, line_number));
      if ((value >> bits) != 0) fail($sformatf("%s line %0d is wider than %0d bits", path, line_number, bits));
      values.push_back(value);
    end
    $fclose(fd);
    fd = $fopen({cases_dir, "/", name, ".count"}, "r");
    if (fd != 0) begin
      if ($fscanf(fd, "%h", expected_count) == 1 && expected_count != values.size())
        fail($sformatf("%s holds %0d values, its count file says %0d", path, values.size(), expected_count));
      $fclose(fd);
    end
    if (values.size() == 0) fail($sformatf("%s is empty", path));
  endtask

  task automatic load_banks_file();
    logic [271:0] values[$];
    read_hex("banks", 128, values);
    if (values.size() != 2048) fail($sformatf("banks.hex holds %0d records, not 2048", values.size()));
    for (int i = 0; i < 2048; i++) bank_init[i] = values[i][127:0];
  endtask

  task automatic load_exact_cases(input string prefix, output int base, output int size);
    logic [271:0] requests[$];
    logic [271:0] results[$];
    string request_file;
    string result_file;
    request_file = prefix == "" ? "requests" : {prefix, "_requests"};
    result_file = prefix == "" ? "results" : {prefix, "_results"};
    read_hex(request_file, 160, requests);
    read_hex(result_file, 176, results);
    if (requests.size() != results.size())
      fail($sformatf("%s.hex and %s.hex differ in length", request_file, result_file));
    base = case_req.size();
    size = requests.size();
    for (int i = 0; i < size; i++) begin
      case_req.push_back(requests[i][159:0]);
      case_res.push_back(results[i][175:0]);
      case_old.push_back('0);
      case_new.push_back('0);
      case_perbox.push_back(1'b0);
      case_name.push_back($sformatf("%s.hex line %0d", request_file, i + 1));
    end
  endtask

  task automatic load_fill_cases();
    logic [271:0] records[$];
    logic [271:0] requests[$];
    logic [271:0] old_boxes[$];
    logic [271:0] new_boxes[$];
    int address;
    read_hex("fill_records", 140, records);
    read_hex("fill_requests", 160, requests);
    read_hex("fill_boxes_old", 136, old_boxes);
    read_hex("fill_boxes_new", 136, new_boxes);
    if (old_boxes.size() != requests.size() || new_boxes.size() != requests.size())
      fail("fill_requests.hex, fill_boxes_old.hex and fill_boxes_new.hex differ in length");
    foreach (records[i]) begin
      address = int'(records[i][138:128]);
      if (records[i][139]) fail($sformatf("fill_records.hex line %0d has an address above 11 bits", i + 1));
      if (rec_of_addr[address] >= 0)
        fail($sformatf("fill_records.hex line %0d repeats address %03h", i + 1, address));
      rec_of_addr[address] = rec_addr.size();
      rec_addr.push_back(11'(address));
      rec_data.push_back(records[i][127:0]);
    end
    fillreq_base = case_req.size();
    fillreq_size = requests.size();
    for (int i = 0; i < fillreq_size; i++) begin
      case_req.push_back(requests[i][159:0]);
      case_res.push_back('0);
      case_old.push_back(old_boxes[i][135:0]);
      case_new.push_back(new_boxes[i][135:0]);
      case_perbox.push_back(1'b1);
      case_name.push_back($sformatf("fill_requests.hex line %0d", i + 1));
    end
  endtask

  function automatic int req_count(input logic [159:0] request);
    return int'(request[145:142]);
  endfunction

  function automatic int req_slot(input logic [159:0] request);
    return int'(request[141:134]);
  endfunction

  function automatic bit count_error(input logic [159:0] request);
    return request[145:142] == 4'd0 || request[145:142] > 4'd8;
  endfunction

  // Result assembly from per-box outcomes, sorted on {miss, entry, index}

  function automatic logic [175:0] assemble(input logic [7:0] hit, input logic [127:0] entries,
                                            input logic [3:0] count, input logic [13:0] tag);
    logic [175:0] result;
    logic [19:0] key [8];
    logic [19:0] key_swap;
    logic [15:0] entry;
    bit error;
    error = count == 4'd0 || count > 4'd8;
    for (int b = 0; b < 8; b++) begin
      if (error || b >= int'(count)) hit[b] = 1'b0;
      entry = hit[b] ? entries[16*b +: 16] : 16'hffff;
      key[b] = {!hit[b], entry, 3'(b)};
    end
    for (int i = 1; i < 8; i++)
      for (int j = i; j > 0 && key[j-1] > key[j]; j--) begin
        key_swap = key[j];
        key[j] = key[j-1];
        key[j-1] = key_swap;
      end
    result = '0;
    result[7:0] = hit;
    for (int k = 0; k < 8; k++) begin
      result[8+3*k +: 3] = key[k][2:0];
      result[32+16*k +: 16] = key[k][18:3];
    end
    result[173:160] = tag;
    result[174] = |hit;
    result[175] = error;
    return result;
  endfunction

  function automatic string describe_result(input logic [175:0] r);
    string s;
    s = $sformatf("mask %02h order", r[7:0]);
    for (int k = 0; k < 8; k++) s = {s, $sformatf(" %0d", r[8+3*k +: 3])};
    s = {s, " dist"};
    for (int k = 0; k < 8; k++) s = {s, $sformatf(" %04h", r[32+16*k +: 16])};
    s = {s, $sformatf(" tag %04h any %0d err %0d", r[173:160], r[174], r[175])};
    return s;
  endfunction

  // per-box check for leaves that race with fills of their slot
  function automatic string check_perbox(input int idx, input logic [175:0] r, input longint accepted,
                                         input longint seen);
    logic [159:0] request;
    logic [7:0] hit;
    logic [127:0] entries;
    logic [16:0] got;
    logic [16:0] old_box;
    logic [16:0] new_box;
    bit [7:0] placed;
    bit must_old;
    bit must_new;
    int box;
    int count;
    int address;
    longint filled;
    request = case_req[idx];
    count = req_count(request);
    placed = '0;
    entries = '0;
    hit = r[7:0];
    for (int k = 0; k < 8; k++) begin
      box = int'(r[8+3*k +: 3]);
      if (placed[box]) return $sformatf("box %0d appears twice in the order", box);
      placed[box] = 1'b1;
      entries[16*box +: 16] = r[32+16*k +: 16];
    end
    for (int b = 0; b < 8; b++) begin
      got = {hit[b], hit[b] ? entries[16*b +: 16] : 16'hffff};
      if (!hit[b] && entries[16*b +: 16] != 16'hffff) return $sformatf("box %0d misses with distance %04h", b, entries[16*b +: 16]);
      old_box = case_old[idx][17*b +: 17];
      new_box = case_new[idx][17*b +: 17];
      if (!old_box[16]) old_box[15:0] = 16'hffff;
      if (!new_box[16]) new_box[15:0] = 16'hffff;
      if (count_error(request) || b >= count) begin
        old_box = {1'b0, 16'hffff};
        new_box = old_box;
      end
      address = b * 256 + req_slot(request);
      must_old = 1'b0;
      must_new = 1'b0;
      if (count_error(request) || b >= count || rec_of_addr[address] < 0) begin
        must_old = 1'b1;
      end else if (!rec_unsure[address]) begin
        filled = rec_fill_cycle[address];
        if (filled >= 0 && filled <= accepted) must_new = 1'b1;
        else if (filled < 0 || filled >= seen) must_old = 1'b1;
      end
      if (must_old && got != old_box)
        return $sformatf("box %0d gave %0d/%04h, the old record gives %0d/%04h", b, got[16], got[15:0], old_box[16], old_box[15:0]);
      if (must_new && got != new_box)
        return $sformatf("box %0d gave %0d/%04h, the new record (filled at cycle %0d) gives %0d/%04h", b, got[16], got[15:0],
                         rec_fill_cycle[address], new_box[16], new_box[15:0]);
      if (got != old_box && got != new_box)
        return $sformatf("box %0d gave %0d/%04h, neither the old %0d/%04h nor the new %0d/%04h", b, got[16], got[15:0],
                         old_box[16], old_box[15:0], new_box[16], new_box[15:0]);
    end
    if (r != assemble(hit, entries, request[145:142], request[159:146]))
      return $sformatf("result is not the sort of its own boxes, expected %s",
                       describe_result(assemble(hit, entries, request[145:142], request[159:146])));
    return "";
  endfunction

  // Port monitor

  typedef struct {
    int     idx;
    longint accepted;
    bit     measure;
  } expect_t;

  expect_t expected [$];

  bit     monitor_on = 1'b0;
  bit     front_seen = 1'b0;
  logic [175:0] front_data;
  int     req_case = 0;
  bit     req_measure = 1'b0;
  bit     fill_is_new = 1'b0;

  // handshake totals over the whole run
  longint total_req = 0;
  longint total_res = 0;
  longint total_fill = 0;
  longint max_latency = 0;
  longint res_cycles [$];
  realtime res_times [$];
  bit     log_results = 1'b0;
  int     same_cycle_meets = 0;

  // REQ, RES, FILL and ERR counts since the last core reset, count errors delivered, and a short history
  longint count_now [5];
  longint count_history [16][5];
  int     epoch = 0;
  longint epoch_final [$][5];
  int     core_resets = 0;
  int     apb_resets = 0;
  int     snap_requests = 0;
  longint last_core_reset_cycle = -1000;

  // edges since rst_n rose
  int release_edges = 1000;
  bit fill_ready_before = 1'b0;
  bit fill_taken_before = 1'b0;
  bit req_reopened;
  bit fill_reopened;

  always @(posedge rst_n) begin
    if (monitor_on) begin
      release_edges = 0;
      req_reopened = 1'b0;
      fill_reopened = 1'b0;
    end
  end

  // core port checks at every clk edge
  always @(posedge clk) begin
    if (monitor_on) begin
      if (!rst_n && (req_ready || fill_ready || res_valid))
        fail($sformatf("handshake port open in core reset: req_ready %0d fill_ready %0d res_valid %0d",
                       req_ready, fill_ready, res_valid));
      if (rst_n && release_edges < 1000) begin
        release_edges++;
        if (!test_mode && release_edges <= 2 && (req_ready || fill_ready || res_valid))
          fail($sformatf("port open at edge %0d after rst_n rose", release_edges));
        if (test_mode && release_edges == 2 && !(req_ready && fill_ready))
          fail("with test_mode high the ports stay closed two edges after rst_n rose");
        if (req_ready) req_reopened = 1'b1;
        if (fill_ready) fill_reopened = 1'b1;
        if (release_edges == 8 && !(req_reopened && fill_reopened))
          fail($sformatf("ports closed 8 edges after rst_n rose: req_ready %0d fill_ready %0d", req_reopened,
                         fill_reopened));
      end

      if (req_valid && req_ready) begin
        if (!case_perbox[req_case]) begin
          for (int b = 0; b < 8; b++)
            if (!count_error(case_req[req_case]) && b < req_count(case_req[req_case])
                && rec_queued[b * 256 + req_slot(case_req[req_case])])
              fail($sformatf("bench error: %s reads a refilled record", case_name[req_case]));
        end
        expected.push_back('{req_case, cycle, req_measure});
        total_req++;
        count_now[0]++;
        if (count_error(case_req[req_case])) count_now[3]++;
      end

      // the fill register is free again one cycle after it was free or draining
      if (rst_n && release_edges >= 8 && fill_ready_before && !fill_taken_before && !fill_ready)
        fail("fill_ready low with the fill register empty");
      fill_ready_before = fill_ready;
      fill_taken_before = fill_valid && fill_ready;

      if (fill_valid && fill_ready) begin
        total_fill++;
        count_now[2]++;
        if (fill_is_new) begin
          if (rec_fill_cycle[fill_addr] >= 0) fail("bench error: a new record is filled twice");
          rec_fill_cycle[fill_addr] = cycle;
          if (req_valid && req_ready && case_perbox[req_case] && req_slot(case_req[req_case]) == int'(fill_addr[7:0]))
            same_cycle_meets++;
        end
      end

      if (res_valid) begin
        if (expected.size() == 0) fail($sformatf("result with none outstanding: %s", describe_result(res_data)));
        if (!front_seen) begin
          check_result(expected[0], res_data);
          front_seen = 1'b1;
          front_data = res_data;
        end else if (res_data != front_data) begin
          fail($sformatf("res_data changed while res_valid waited for res_ready: was %s, now %s",
                         describe_result(front_data), describe_result(res_data)));
        end
        if (res_ready) begin
          if (count_error(case_req[expected[0].idx])) count_now[4]++;
          void'(expected.pop_front());
          front_seen = 1'b0;
          total_res++;
          count_now[1]++;
          if (log_results) begin
            res_cycles.push_back(cycle);
            res_times.push_back($realtime);
          end
        end
      end else if (front_seen) begin
        fail("res_valid fell before its handshake");
      end

      for (int k = 0; k < 5; k++) count_history[cycle % 16][k] = count_now[k];
    end
  end

  task automatic check_result(input expect_t item, input logic [175:0] r);
    string reason;
    longint latency;
    latency = cycle - item.accepted;
    if (item.measure) begin
      if (latency > max_latency) max_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("%s: idle latency %0d cycles, limit %0d", case_name[item.idx], latency, LATENCY_LIMIT));
      if (latency != TOP_SECTIONS + TILE_LATENCY)
        fail($sformatf("%s: idle latency %0d cycles, the built value is %0d", case_name[item.idx], latency,
                       TOP_SECTIONS + TILE_LATENCY));
    end
    if (case_perbox[item.idx]) begin
      reason = check_perbox(item.idx, r, item.accepted, cycle);
      if (reason != "")
        fail($sformatf("%s accepted at cycle %0d: %s; seen %s", case_name[item.idx], item.accepted, reason,
                       describe_result(r)));
    end else if (r != case_res[item.idx]) begin
      fail($sformatf("%s accepted at cycle %0d: expected %s, seen %s", case_name[item.idx], item.accepted,
                     describe_result(case_res[item.idx]), describe_result(r)));
    end
  endtask

  // Each ready and valid port must be low 10 ps after its reset falls, well inside the
  // reset-to-port budget of one period. The port values are kept from just before each fall,
  // so that a run can show that every port was open at some fall.
  logic [2:0] core_ports_before = '0;
  bit         pready_before = 1'b0;
  int         open_at_fall [4];
  string      port_names [4] = '{"req_ready", "fill_ready", "res_valid", "pready"};

  always @(req_ready or fill_ready or res_valid) if (rst_n) core_ports_before = {res_valid, fill_ready, req_ready};
  always @(pready) if (presetn) pready_before = pready;

  task automatic check_core_ports_fall();
    logic [2:0] open;
    open = core_ports_before;
    #10ps;
    if (rst_n) return;
    for (int k = 0; k < 3; k++) begin
      if (open[k]) open_at_fall[k]++;
      if ({res_valid, fill_ready, req_ready} & (3'b1 << k))
        fail($sformatf("%s still high 10 ps after rst_n fell", port_names[k]));
    end
  endtask

  task automatic expect_open_at_fall(input int first, input int last);
    for (int k = first; k <= last; k++)
      if (open_at_fall[k] == 0) fail($sformatf("no reset fell while %s was high", port_names[k]));
    $display("resets that fell with the port open: req_ready %0d, fill_ready %0d, res_valid %0d, pready %0d",
             open_at_fall[0], open_at_fall[1], open_at_fall[2], open_at_fall[3]);
  endtask

  // core reset drops every outstanding leaf and clears the counters
  always @(negedge rst_n) begin
    if (monitor_on) begin
      core_resets++;
      last_core_reset_cycle = cycle;
      epoch_final.push_back(count_now);
      epoch++;
      for (int k = 0; k < 5; k++) count_now[k] = 0;
      for (int h = 0; h < 16; h++)
        for (int k = 0; k < 5; k++) count_history[h][k] = 0;
      expected.delete();
      front_seen = 1'b0;
      for (int a = 0; a < 2048; a++)
        if (rec_fill_cycle[a] >= 0 && rec_fill_cycle[a] >= cycle - 2) rec_unsure[a] = 1'b1;
      check_core_ports_fall();
    end
  end

  // APB checks at every pclk edge
  int apb_settled_edges = 0;
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_settled_edges <= 0;
      if (monitor_on && pready) fail("pready high in APB reset");
    end else begin
      apb_settled_edges <= apb_settled_edges + 1;
    end
  end

  always @(negedge presetn) begin
    if (monitor_on) begin
      bit open;
      open = pready_before;
      apb_resets++;
      snap_requests = 0;
      #10ps;
      if (!presetn) begin
        if (open) open_at_fall[3]++;
        if (pready) fail("pready still high 10 ps after presetn fell");
      end
    end
  end

  // Traffic threads

  int  req_todo [$];
  int  req_pool [$];
  bit  req_background = 1'b0;
  bit  req_busy = 1'b0;
  int  req_gap_min = 0;
  int  req_gap_max = 0;
  bit  measure_todo = 1'b0;

  typedef struct {
    logic [10:0]  addr;
    logic [127:0] data;
    bit           is_new;
  } fill_t;

  fill_t fill_todo [$];
  int    fill_pool [$];
  bit    fill_background = 1'b0;
  bit    fill_busy = 1'b0;
  int    fill_gap_min = 0;
  int    fill_gap_max = 3;
  int    res_ready_pct = 100;
  bit    drive_on = 1'b0;
  bit    hold_ports = 1'b0;

  function automatic logic [159:0] noise160();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] noise128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Inputs change a quarter period after the edge. Verilator lets a nonblocking write from a
  // resumed process reach flops on the same edge, so the bench never drives at an edge.
  task automatic clk_tick();
    @(posedge clk);
    #(clk_skew_ps * 1ps);
  endtask

  task automatic request_thread();
    int idx;
    int gap;
    bit taken;
    forever begin
      if (req_todo.size() > 0) begin
        idx = req_todo.pop_front();
      end else if (req_background && req_pool.size() > 0) begin
        idx = req_pool[$urandom_range(req_pool.size() - 1)];
      end else begin
        req_busy = 1'b0;
        if (!hold_ports) begin
          req_valid = 1'b0;
          req_data = noise160();
        end
        clk_tick();
        continue;
      end
      req_busy = 1'b1;
      gap = $urandom_range(req_gap_max, req_gap_min);
      repeat (gap) begin
        req_valid = 1'b0;
        req_data = noise160();
        clk_tick();
      end
      req_valid = 1'b1;
      req_data = case_req[idx];
      req_case = idx;
      req_measure = measure_todo;
      do begin
        @(posedge clk);
        taken = req_ready;
        #(clk_skew_ps * 1ps);
      end while (!taken);
      req_valid = 1'b0;
      req_data = noise160();
    end
  endtask

  task automatic fill_thread();
    fill_t item;
    int gap;
    int slot;
    bit taken;
    forever begin
      if (fill_todo.size() > 0) begin
        item = fill_todo.pop_front();
      end else if (fill_background && fill_pool.size() > 0) begin
        slot = fill_pool[$urandom_range(fill_pool.size() - 1)];
        item.addr = 11'($urandom_range(7) * 256 + slot);
        item.data = bank_init[item.addr];
        item.is_new = 1'b0;
      end else begin
        fill_busy = 1'b0;
        if (!hold_ports) begin
          fill_valid = 1'b0;
          fill_addr = 11'($urandom);
          fill_data = noise128();
        end
        clk_tick();
        continue;
      end
      fill_busy = 1'b1;
      gap = $urandom_range(fill_gap_max, fill_gap_min);
      repeat (gap) begin
        fill_valid = 1'b0;
        fill_addr = 11'($urandom);
        fill_data = noise128();
        clk_tick();
      end
      fill_valid = 1'b1;
      fill_addr = item.addr;
      fill_data = item.data;
      fill_is_new = item.is_new;
      do begin
        @(posedge clk);
        taken = fill_ready;
        #(clk_skew_ps * 1ps);
      end while (!taken);
      fill_valid = 1'b0;
      fill_data = noise128();
    end
  endtask

  always @(posedge clk) begin
    if (drive_on) begin
      #(clk_skew_ps * 1ps);
      res_ready = $urandom_range(99) < res_ready_pct;
    end
  end

  task automatic start_threads();
    drive_on = 1'b1;
    fork
      request_thread();
      fill_thread();
    join_none
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // let queued traffic finish and every result come back
  task automatic wait_quiet(input int extra = 4);
    if (res_ready_pct == 0) fail("bench error: waiting for results with res_ready held low");
    req_background = 1'b0;
    fill_background = 1'b0;
    while (req_todo.size() != 0 || req_busy || fill_todo.size() != 0 || fill_busy) @(posedge clk);
    while (expected.size() != 0) @(posedge clk);
    wait_cycles(extra);
  endtask

  task automatic queue_new_record(input int r);
    fill_t item;
    item.addr = rec_addr[r];
    item.data = rec_data[r];
    item.is_new = 1'b1;
    rec_queued[rec_addr[r]] = 1'b1;
    fill_todo.push_back(item);
  endtask

  // fill every bank at the given slots with the initial records
  task automatic load_slots(input bit [255:0] slots);
    fill_t item;
    for (int s = 0; s < 256; s++)
      if (slots[s])
        for (int b = 0; b < 8; b++) begin
          item.addr = 11'(b * 256 + s);
          item.data = bank_init[b * 256 + s];
          item.is_new = 1'b0;
          fill_todo.push_back(item);
        end
    while (fill_todo.size() != 0 || fill_busy) @(posedge clk);
    wait_cycles(3);
  endtask

  function automatic bit [255:0] slots_of(input int base, input int size);
    bit [255:0] slots;
    slots = '0;
    for (int i = base; i < base + size; i++) slots[req_slot(case_req[i])] = 1'b1;
    return slots;
  endfunction

  function automatic bit [255:0] record_slots();
    bit [255:0] slots;
    slots = '0;
    foreach (rec_addr[r]) slots[rec_addr[r][7:0]] = 1'b1;
    return slots;
  endfunction

  // requests.hex cases whose slots are not refilled
  task automatic pool_from_requests(input bit [255:0] excluded, input int limit);
    req_pool.delete();
    for (int i = requests_base; i < requests_base + requests_size && req_pool.size() < limit; i++)
      if (!excluded[req_slot(case_req[i])]) req_pool.push_back(i);
    if (req_pool.size() == 0) fail("no usable requests in requests.hex");
  endtask

  function automatic bit [255:0] pool_slots();
    bit [255:0] slots;
    slots = '0;
    foreach (req_pool[i]) slots[req_slot(case_req[req_pool[i]])] = 1'b1;
    return slots;
  endfunction

  task automatic fill_pool_from(input bit [255:0] slots);
    fill_pool.delete();
    for (int s = 0; s < 256; s++) if (slots[s]) fill_pool.push_back(s);
  endtask

  task automatic send_and_wait(input int idx, input int gap);
    int start;
    req_gap_min = gap;
    req_gap_max = gap;
    start = int'(total_req);
    req_todo.push_back(idx);
    while (total_req == start) @(posedge clk);
  endtask

  // APB master

  // An access that meets an APB reset waits for pready and completes after the reset.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit in_reset);
    int waits;
    bit settled;
    in_reset = 1'b0;
    rdata = '0;
    error = 1'b0;

    // setup phase, started now unless an edge is within reach
    if ($realtime - pclk_rise_time < 10ps || $realtime - pclk_rise_time > (PCLK_PS - 10) * 1ps) begin
      @(posedge pclk);
      #(apb_skew_ps * 1ps);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(posedge pclk);
    settled = apb_settled_edges >= 4;
    if (!presetn) in_reset = 1'b1;
    #(apb_skew_ps * 1ps);

    // access phase
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        in_reset = 1'b1;
      end else if (pready) begin
        rdata = prdata;
        error = pslverr;
        apb_last_waits = waits;
        break;
      end else begin
        waits++;
        if (settled && !in_reset) fail($sformatf("APB access to %03h took a wait state", address));
        if (waits > 16) fail($sformatf("APB access to %03h: pready never came", address));
      end
    end
    #(apb_skew_ps * 1ps);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'($urandom);
    paddr = 12'($urandom);
    pwdata = $urandom;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit in_reset;
    apb_transfer(1'b1, address, wdata, rdata, error, in_reset);
    if (error != expect_error) fail($sformatf("APB write to %03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 1'b0);
    bit error;
    bit in_reset;
    apb_transfer(1'b0, address, '0, rdata, error, in_reset);
    if (error != expect_error) fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
    if (error && rdata != 0) fail($sformatf("APB read of %03h: prdata %08h with pslverr", address, rdata));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata != value) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, rdata, value));
  endtask

  function automatic logic [31:0] id_value();
    return {16'h0B0C, 12'h000, 4'(BOX_II)};
  endfunction

  // Snapshots, each value read checked against what the core held

  typedef struct {
    logic [31:0] status;
    logic [31:0] count [4];
  } snapshot_t;

  longint snap_low [5];
  longint snap_high [5];
  bit     snap_high_set = 1'b0;
  int     snap_epoch;
  int     snap_core_resets;
  int     snap_apb_resets;
  longint snap_last_clean [4];
  int     snap_last_clean_epoch = -1;

  // cleared once count_enable has been low, after which the bench no longer knows the counts
  bit     counts_tracked = 1'b1;

  task automatic snapshot_request();
    apb_write(ADDR_SNAP, 32'h1);
    snap_requests++;
    snap_high_set = 1'b0;
    snap_epoch = epoch;
    snap_core_resets = core_resets;
    snap_apb_resets = apb_resets;
    for (int k = 0; k < 5; k++)
      snap_low[k] = cycle - last_core_reset_cycle > COUNT_SLACK + 2 ?
                    count_history[(cycle - COUNT_SLACK + 16) % 16][k] : 0;
  endtask

  task automatic snapshot_wait();
    logic [31:0] snap;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_SNAP, snap);
      if (snap[31:2] != 0) fail($sformatf("SNAP reads %08h, reserved bits set", snap));
      polls++;
      if (polls > 40) fail("snapshot stays busy");
    end while (snap[0]);
    if (!snap[1]) fail("snapshot finished without SNAP.valid");
  endtask

  // ERR_COUNT may count a count error at acceptance or at delivery
  function automatic bit count_allowed(input int k, input longint value, input bit clean);
    longint high;
    longint low;
    low = k == 3 ? snap_low[4] : snap_low[k];
    if (clean) return value >= low && value <= (snap_high_set ? snap_high[k] : count_now[k]);
    for (int e = snap_epoch; e <= epoch; e++) begin
      high = e == epoch ? count_now[k] : epoch_final[e][k];
      if (e == snap_epoch) begin
        if (value <= high && (snap_last_clean_epoch != e || value >= snap_last_clean[k])) return 1'b1;
      end else if (value <= high) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic snapshot_read(output snapshot_t snap, input string what = "");
    logic [11:0] address [4];
    string names [4];
    bit clean;
    address = '{ADDR_REQ_COUNT, ADDR_RES_COUNT, ADDR_FILL_COUNT, ADDR_ERR_COUNT};
    names = '{"REQ_COUNT", "RES_COUNT", "FILL_COUNT", "ERR_COUNT"};
    apb_read(ADDR_STATUS, snap.status);
    for (int k = 0; k < 4; k++) apb_read(address[k], snap.count[k]);
    clean = core_resets == snap_core_resets && apb_resets == snap_apb_resets;
    if (snap.status[6:0] > QUEUE_DEPTH) fail($sformatf("STATUS occupancy %0d above %0d", snap.status[6:0], QUEUE_DEPTH));
    if (snap.status[12:8] > CREDITS) fail($sformatf("STATUS leaves in flight %0d above %0d", snap.status[12:8], CREDITS));
    if (snap.status[16]) fail("STATUS shows the core in reset");
    if (snap.status[7] || snap.status[15:13] != 0 || snap.status[31:17] != 0)
      fail($sformatf("STATUS reads %08h, reserved bits set", snap.status));
    for (int k = 0; k < 4; k++)
      if (counts_tracked && !count_allowed(k, longint'(snap.count[k]), clean))
        fail($sformatf("%s%s reads %0d, never held by the core (window %0d..%0d, %0s)", what == "" ? "" : {what, ": "},
                       names[k], snap.count[k],
                       clean ? snap_low[k] : 0, clean && snap_high_set ? snap_high[k] : count_now[k],
                       clean ? "no reset" : "reset in between"));
    if (snap.count[1] > snap.count[0] || snap.count[3] > snap.count[0])
      fail($sformatf("snapshot torn: REQ_COUNT %0d, RES_COUNT %0d, ERR_COUNT %0d", snap.count[0], snap.count[1],
                     snap.count[3]));
    if (longint'(snap.count[0]) - longint'(snap.count[1]) > QUEUE_DEPTH + CREDITS + 2)
      fail($sformatf("snapshot torn: REQ_COUNT %0d and RES_COUNT %0d differ by more than the block holds",
                     snap.count[0], snap.count[1]));
    if (clean && counts_tracked) begin
      snap_last_clean_epoch = snap_epoch;
      for (int k = 0; k < 4; k++) snap_last_clean[k] = snap.count[k];
    end
  endtask

  task automatic snapshot(output snapshot_t snap);
    snapshot_request();
    snapshot_wait();
    snapshot_read(snap);
  endtask

  // exact counts once the block is quiet
  task automatic expect_counts(input string what, input longint req, input longint res, input longint fill,
                               input longint err);
    snapshot_t snap;
    snapshot(snap);
    if (snap.count[0] != req || snap.count[1] != res || snap.count[2] != fill || snap.count[3] != err)
      fail($sformatf("%s: counters %0d %0d %0d %0d, expected %0d %0d %0d %0d", what, snap.count[0], snap.count[1],
                     snap.count[2], snap.count[3], req, res, fill, err));
    if (snap.status[6:0] != 0 || snap.status[12:8] != 0)
      fail($sformatf("%s: STATUS %08h on an idle block", what, snap.status));
  endtask

  task automatic expect_current(input string what);
    expect_counts(what, count_now[0], count_now[1], count_now[2], count_now[3]);
  endtask

  // Resets

  task automatic core_reset(input int phase_ps, input int cycles = CORE_RESET_CYCLES);
    @(posedge clk);
    #(phase_ps * 1ps);
    rst_n = 1'b0;
    #(cycles * period_ps * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int phase_ps, input int cycles = APB_RESET_CYCLES);
    @(posedge pclk);
    #(phase_ps * 1ps);
    presetn = 1'b0;
    #(cycles * PCLK_PS * 1ps);
    presetn = 1'b1;
  endtask

  // presetn falls at a random phase of the cycle after this edge, for its minimum. The access is
  // already in its access phase then (setup_cycle 0) or is set up in reset cycle setup_cycle.
  task automatic apb_over_reset(input bit write, input logic [11:0] address, input int setup_cycle,
                                output logic [31:0] rdata, output bit error);
    bit in_reset;
    int phase;
    phase = $urandom_range(PCLK_PS - 200, 100);
    @(posedge pclk);
    fork
      begin
        if (setup_cycle == 0) begin
          #(apb_skew_ps * 1ps);
        end else begin
          @(posedge pclk);
          if (setup_cycle == 1) #((phase + 20) * 1ps);
          else begin
            repeat (setup_cycle - 1) @(posedge pclk);
            #(apb_skew_ps * 1ps);
          end
        end
        apb_transfer(write, address, 32'hFFFF_FFFF, rdata, error, in_reset);
      end
      begin
        @(posedge pclk);
        #(phase * 1ps);
        presetn = 1'b0;
        #(APB_RESET_CYCLES * PCLK_PS * 1ps);
        presetn = 1'b1;
      end
    join
    if (!in_reset) fail($sformatf("bench error: APB access to %03h missed the reset", address));
  endtask

  function automatic int random_phase();
    return 10 + $urandom_range(period_ps - 20);
  endfunction

  // both resets at their minimum length before the first clock edges, then the ports must open
  task automatic power_up();
    #(50ps);
    rst_n = 1'b0;
    presetn = 1'b0;
    monitor_on = 1'b1;
    fork
      #(CORE_RESET_CYCLES * period_ps * 1ps) rst_n = 1'b1;
      #(APB_RESET_CYCLES * PCLK_PS * 1ps) presetn = 1'b1;
    join
    @(posedge pclk);
    start_threads();
    wait_cycles(8);
    if (!req_ready || !fill_ready) fail("ports closed after reset");
  endtask

  // Snapshots around the release of rst_n

  // STATUS holds no more requests than its own capture counted and did not deliver, give or
  // take the counters' lag
  task automatic expect_fresh_capture(input snapshot_t snap, input string what);
    int held;
    held = int'(snap.status[6:0]) + int'(snap.status[12:8]);
    if (held > longint'(snap.count[0]) - longint'(snap.count[1]) + COUNT_SLACK)
      fail($sformatf("%s: STATUS %08h holds %0d requests, REQ_COUNT %0d and RES_COUNT %0d allow %0d", what,
                     snap.status, held, snap.count[0], snap.count[1],
                     longint'(snap.count[0]) - longint'(snap.count[1]) + COUNT_SLACK));
  endtask

  // SNAP is written so that the write completes offset_ps after rst_n rises (before it when
  // negative). rst_n is low for one cycle over its minimum. With apb_too, presetn falls with it
  // for its own minimum and rst_n stays low until the APB side has reopened, as at power-up.
  task automatic snapshot_at_release(input int offset_ps, input bit apb_too, input string what);
    snapshot_t snap;
    logic [31:0] earlier;
    int edges;
    int fall_ps;
    int rise_ps;
    snapshot_request();
    snapshot_wait();
    apb_read(ADDR_REQ_COUNT, earlier);

    // times from this pclk edge, the write completing at edge number edges
    @(posedge pclk);
    if (apb_too) begin
      fall_ps = $urandom_range(PCLK_PS - 100, 100);
      edges = 10;
      rise_ps = edges * PCLK_PS - offset_ps;
    end else begin
      edges = ((CORE_RESET_CYCLES + 1) * period_ps + offset_ps + 100 + PCLK_PS - 1) / PCLK_PS;
      rise_ps = edges * PCLK_PS - offset_ps;
      fall_ps = rise_ps - (CORE_RESET_CYCLES + 1) * period_ps;
    end
    if (rise_ps - fall_ps < (CORE_RESET_CYCLES + 1) * period_ps) fail("bench error: rst_n too short for the offset");

    fork
      begin
        #(fall_ps * 1ps);
        rst_n = 1'b0;
        if (apb_too) begin
          presetn = 1'b0;
          #(APB_RESET_CYCLES * PCLK_PS * 1ps);
          presetn = 1'b1;
          #((rise_ps - fall_ps - APB_RESET_CYCLES * PCLK_PS) * 1ps);
        end else begin
          #((rise_ps - fall_ps) * 1ps);
        end
        rst_n = 1'b1;
      end
      begin
        repeat (edges - 2) @(posedge pclk);
        #(apb_skew_ps * 1ps);
        snapshot_request();
        wait (rst_n);
        wait_cycles(COUNT_SLACK + 2);
        snap_high = count_now;
        snap_high_set = 1'b1;
      end
    join

    snapshot_wait();
    snapshot_read(snap, what);
    if (longint'(earlier) <= snap_high[0])
      fail($sformatf("bench error: %s: REQ_COUNT %0d before the reset is within reach after it", what, earlier));
    expect_fresh_capture(snap, what);
  endtask

  // power-up with presetn released first and a snapshot around the release of rst_n
  task automatic power_up_with_snapshot(input int offset_ps);
    snapshot_t snap;
    realtime written;
    #(50ps);
    rst_n = 1'b0;
    presetn = 1'b0;
    monitor_on = 1'b1;
    fork
      begin
        #(APB_RESET_CYCLES * PCLK_PS * 1ps);
        presetn = 1'b1;

        // the write completes at the sixth pclk edge after presetn rises, three after pready
        written = pclk_rise_time + 6 * PCLK_PS * 1ps;
        #(written - $realtime - offset_ps * 1ps);
        rst_n = 1'b1;
      end
      begin
        wait (presetn);
        repeat (4) @(posedge pclk);
        #(apb_skew_ps * 1ps);
        snapshot_request();
      end
    join
    snapshot_wait();
    snapshot_read(snap);
    if (snap.status != 0 || snap.count[0] != 0 || snap.count[1] != 0 || snap.count[2] != 0 || snap.count[3] != 0)
      fail($sformatf("first snapshot after power-up: STATUS %08h, counters %0d %0d %0d %0d on a block that has had no traffic",
                     snap.status, snap.count[0], snap.count[1], snap.count[2], snap.count[3]));
    start_threads();
    wait_cycles(8);
    if (!req_ready || !fill_ready) fail("ports closed after reset");
  endtask

  // Runs

  task automatic run_workload();
    int full [$];
    int index;
    int leaves;
    int first;
    int last;
    longint boxes;
    longint window;
    load_banks_file();
    load_exact_cases("", requests_base, requests_size);
    for (int i = requests_base; i < requests_base + requests_size; i++)
      if (req_count(case_req[i]) == 8 && full.size() < 160) full.push_back(i);
    if (full.size() == 0) fail("requests.hex holds no leaf with eight boxes");
    power_up();
    req_pool = full;
    load_slots(pool_slots());

    leaves = 1600;
    first = 300;
    last = 1500;
    log_results = 1'b1;
    res_ready_pct = 100;
    req_gap_min = 0;
    req_gap_max = 0;
    index = 0;
    for (int n = 0; n < leaves; n++) begin
      req_todo.push_back(full[index]);
      index = (index + 1) % full.size();
    end
    while (res_cycles.size() <= last) @(posedge clk);
    wait_quiet();

    window = res_cycles[last] - res_cycles[first];
    boxes = 8 * (last - first);
    $display("FIGURE box_tests_per_kcycle %0d", (boxes * 1000 + window / 2) / window);
    if (window != longint'(BOX_II) * (last - first))
      fail($sformatf("%0d leaves took %0d cycles, not one every %0d cycles", last - first, window, BOX_II));
    $display("FIGURE workload_start_ns %0d", longint'(res_times[first] / 1ns));
    $display("FIGURE workload_end_ns %0d", longint'(res_times[last] / 1ns));
    expect_current("workload");
  endtask

  task automatic run_latency();
    int samples;
    load_banks_file();
    load_exact_cases("", requests_base, requests_size);
    power_up();
    pool_from_requests('0, 48);
    load_slots(pool_slots());
    res_ready_pct = 100;
    measure_todo = 1'b1;
    samples = 0;
    foreach (req_pool[i]) begin
      wait_quiet(TILE_LATENCY + 8 + $urandom_range(24));
      send_and_wait(req_pool[i], 0);
      samples++;
    end
    wait_quiet();
    measure_todo = 1'b0;
    $display("FIGURE idle_latency_cycles %0d", max_latency);
    if (samples == 0 || max_latency == 0) fail("no latency measured");
  endtask

  task automatic run_idle();
    load_banks_file();
    load_exact_cases("", requests_base, requests_size);
    power_up();
    pool_from_requests('0, 8);
    load_slots(pool_slots());
    res_ready_pct = 100;
    foreach (req_pool[i]) req_todo.push_back(req_pool[i]);
    wait_quiet(40);

    $display("FIGURE idle_start_ns %0d", longint'($realtime / 1ns));
    repeat (3000) begin
      @(posedge clk);
      if (res_valid) fail("result from an idle block");
      if (!req_ready || !fill_ready) fail("idle block not ready");
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime / 1ns));
    if (total_res != 8) fail("warm-up results missing");
  endtask

  task automatic run_backpressure();
    int order [$];
    load_banks_file();
    load_exact_cases("", requests_base, requests_size);
    power_up();
    pool_from_requests('0, 480);
    load_slots(pool_slots());
    fill_pool_from(pool_slots());
    order = req_pool;
    order.shuffle();

    // leaves at exactly BOX_II and BOX_II + 1 apart, then random gaps against random res_ready
    res_ready_pct = 100;
    fill_background = 1'b1;
    fill_gap_min = 0;
    fill_gap_max = 6;
    for (int phase = 0; phase < 6; phase++) begin
      case (phase)
        0: begin req_gap_min = BOX_II - 1; req_gap_max = BOX_II - 1; res_ready_pct = 100; end
        1: begin req_gap_min = BOX_II; req_gap_max = BOX_II; res_ready_pct = 100; end
        2: begin req_gap_min = 0; req_gap_max = 4; res_ready_pct = 60; end
        3: begin req_gap_min = 0; req_gap_max = 1; res_ready_pct = 25; end
        4: begin req_gap_min = 0; req_gap_max = 12; res_ready_pct = 90; end
        default: begin req_gap_min = 0; req_gap_max = 3; res_ready_pct = 45; end
      endcase
      for (int i = phase * order.size() / 6; i < (phase + 1) * order.size() / 6; i++) req_todo.push_back(order[i]);
      while (req_todo.size() != 0 || req_busy) @(posedge clk);
      fill_background = phase < 5;
    end
    res_ready_pct = 70;
    wait_quiet();
    expect_current("backpressure");
  endtask

  task automatic run_burst();
    snapshot_t snap;
    longint outstanding;
    int pool_index;
    load_banks_file();
    load_exact_cases("", requests_base, requests_size);
    power_up();
    pool_from_requests('0, 100);
    load_slots(pool_slots());
    pool_index = 0;

    // eight leaves out, then sixteen requests in sixteen cycles
    res_ready_pct = 0;
    req_gap_min = 1;
    req_gap_max = 1;
    for (int i = 0; i < 8; i++) req_todo.push_back(req_pool[(pool_index++) % req_pool.size()]);
    while (req_todo.size() != 0 || req_busy) @(posedge clk);
    wait_cycles(6);
    req_gap_min = 0;
    req_gap_max = 0;
    for (int i = 0; i < 16; i++) req_todo.push_back(req_pool[(pool_index++) % req_pool.size()]);
    while (req_todo.size() != 0 || req_busy) @(posedge clk);
    wait_cycles(20);
    res_ready_pct = 100;
    wait_quiet();

    // every credit taken by single leaves, then more leaves into an empty queue
    res_ready_pct = 0;
    req_gap_min = BOX_II;
    req_gap_max = BOX_II + 2;
    for (int i = 0; i < CREDITS + 2; i++) req_todo.push_back(req_pool[(pool_index++) % req_pool.size()]);
    while (req_todo.size() != 0 || req_busy) @(posedge clk);
    wait_cycles(40);
    res_ready_pct = 100;
    wait_quiet();

    // one request per cycle into a stalled result port until the queue is full
    for (int round = 0; round < 2; round++) begin
      res_ready_pct = 0;
      wait_cycles(4);
      for (int i = 0; i < QUEUE_DEPTH + CREDITS + 40; i++) req_todo.push_back(req_pool[(pool_index++) % req_pool.size()]);
      forever begin
        @(posedge clk);
        outstanding = total_req - total_res;
        if (outstanding > QUEUE_DEPTH + CREDITS) fail($sformatf("queue accepted %0d requests with the result port stalled",
                                                              outstanding));
        if (outstanding == QUEUE_DEPTH + CREDITS) begin
          if (req_ready) fail($sformatf("req_ready high with %0d requests held", QUEUE_DEPTH));
          break;
        end
        if (req_valid && !req_ready)
          fail($sformatf("req_ready low with only %0d requests outstanding", outstanding));
      end
      repeat (40) begin
        @(posedge clk);
        if (req_ready) fail("req_ready rose on a full queue");
      end
      if (round == 0) begin
        snapshot(snap);
        if (snap.status[6:0] != QUEUE_DEPTH || snap.status[12:8] != CREDITS)
          fail($sformatf("full queue: STATUS occupancy %0d, in flight %0d", snap.status[6:0], snap.status[12:8]));
      end

      // drain while the rest of the burst follows, then random bursts
      res_ready_pct = round == 0 ? 100 : 50;
      while (req_todo.size() != 0 || req_busy) @(posedge clk);
      for (int b = 0; b < 6; b++) begin
        res_ready_pct = $urandom_range(100, 10);
        for (int i = 0; i < $urandom_range(40, 4); i++) req_todo.push_back(req_pool[(pool_index++) % req_pool.size()]);
        while (req_todo.size() != 0 || req_busy) @(posedge clk);
        wait_cycles($urandom_range(30));
      end
      res_ready_pct = 100;
      wait_quiet();
    end
    expect_current("burst");
  endtask

  // Fill rate. The fill-race records of four slots are written to slots 0 to 3, which no other
  // case reads. A result does not depend on the request's slot field, so the requests of those
  // slots keep their expected results when they are moved with their records.
  localparam int RATE_SLOTS = 4;
  localparam int RATE_SOURCE [RATE_SLOTS] = '{249, 252, 254, 255};

  // every fill of a burst must be taken at the first edge that offers it
  task automatic fill_burst(ref fill_t items [$]);
    int taken;
    while (fill_todo.size() != 0 || fill_busy) @(posedge clk);
    fill_gap_min = 0;
    fill_gap_max = 0;
    foreach (items[i]) fill_todo.push_back(items[i]);
    taken = 0;
    while (taken < items.size()) begin
      @(posedge clk);
      if (fill_valid && fill_ready) taken++;
      else if (fill_valid) fail($sformatf("fill_ready low at fill %0d of %0d with no leaf reading the banks", taken + 1,
                                          items.size()));
      else if (taken > 0) fail("bench error: fill_valid fell inside a burst");
    end
  endtask

  task automatic check_fill_rate();
    fill_t items [$];
    fill_t item;
    logic [159:0] request;
    logic [7:0] hit;
    logic [127:0] entries;
    int source;
    wait_quiet();

    // old records first, so that a lost write leaves a record with another result
    item.is_new = 1'b0;
    for (int s = 0; s < RATE_SLOTS; s++)
      for (int b = 0; b < 8; b++) begin
        item.addr = 11'(b * 256 + s);
        item.data = bank_init[b * 256 + RATE_SOURCE[s]];
        items.push_back(item);
      end
    fill_burst(items);
    wait_cycles(4);

    items.delete();
    for (int s = 0; s < RATE_SLOTS; s++)
      for (int b = 0; b < 8; b++) begin
        item.addr = 11'(b * 256 + s);
        item.data = rec_data[rec_of_addr[b * 256 + RATE_SOURCE[s]]];
        items.push_back(item);
      end
    items.shuffle();
    fill_burst(items);

    // every box of these requests tells the two records apart
    res_ready_pct = 100;
    req_gap_min = 0;
    req_gap_max = 1;
    for (int i = fillreq_base; i < fillreq_base + fillreq_size; i++) begin
      source = -1;
      for (int s = 0; s < RATE_SLOTS; s++) if (req_slot(case_req[i]) == RATE_SOURCE[s]) source = s;
      if (source < 0) continue;
      request = case_req[i];
      request[141:134] = 8'(source);
      for (int b = 0; b < 8; b++) begin
        hit[b] = case_new[i][17*b + 16];
        entries[16*b +: 16] = case_new[i][17*b +: 16];
      end
      case_req.push_back(request);
      case_res.push_back(assemble(hit, entries, request[145:142], request[159:146]));
      case_old.push_back('0);
      case_new.push_back('0);
      case_perbox.push_back(1'b0);
      case_name.push_back($sformatf("%s moved to slot %0d", case_name[i], source));
      req_todo.push_back(case_req.size() - 1);
    end
    wait_quiet();
  endtask

  // New records race with leaves of their slot. Until a fill is accepted, each box may use
  // either record.
  task automatic run_fill_race();
    bit [255:0] race_slots;
    int slot_requests [$];
    int slot_records [$];
    int lead;
    int episode;
    int box;
    int first;
    longint start;
    load_banks_file();
    load_fill_cases();
    power_up();
    check_fill_rate();
    race_slots = record_slots();
    load_slots(slots_of(fillreq_base, fillreq_size) | race_slots);

    episode = 0;
    for (int s = 0; s < 256; s++) begin
      if (!race_slots[s]) continue;
      slot_requests.delete();
      slot_records.delete();
      for (int i = fillreq_base; i < fillreq_base + fillreq_size; i++)
        if (req_slot(case_req[i]) == s) slot_requests.push_back(i);
      foreach (rec_addr[r]) if (rec_addr[r][7:0] == s) slot_records.push_back(r);
      slot_records.shuffle();

      // every other slot: the first fill and the first leaf meet in one cycle on an idle block
      if (episode % 2 == 0) begin
        wait_quiet(TILE_LATENCY);
        res_ready_pct = 100;
        req_gap_min = 0;
        req_gap_max = 0;
        fill_gap_min = 0;
        fill_gap_max = 0;
        if (slot_requests.size() > 0) begin
          for (int i = 0; i < slot_records.size(); i++) begin
            box = int'(rec_addr[slot_records[i]][10:8]);
            if (case_old[slot_requests[0]][17*box +: 17] != case_new[slot_requests[0]][17*box +: 17]
                && box < req_count(case_req[slot_requests[0]]) && !count_error(case_req[slot_requests[0]])) begin
              first = slot_records[i];
              slot_records.delete(i);
              slot_records.push_front(first);
              break;
            end
          end
        end
        foreach (slot_requests[i]) req_todo.push_back(slot_requests[i]);
        foreach (slot_records[i]) queue_new_record(slot_records[i]);
      end else begin
        res_ready_pct = $urandom_range(100, 40);
        req_gap_min = 0;
        req_gap_max = $urandom_range(2);
        fill_gap_min = 0;
        fill_gap_max = $urandom_range(2);
        lead = slot_requests.size() == 0 ? 0 : $urandom_range(slot_requests.size());
        start = total_req;
        foreach (slot_requests[i]) req_todo.push_back(slot_requests[i]);
        if (lead > 0) while (total_req < start + lead && (req_todo.size() != 0 || req_busy)) @(posedge clk);
        foreach (slot_records[i]) queue_new_record(slot_records[i]);
      end
      wait_quiet();
      episode++;
    end
    if (same_cycle_meets == 0) fail("no leaf was accepted in the cycle of a fill");

    // every record is new now
    res_ready_pct = 80;
    req_gap_max = 2;
    for (int i = fillreq_base; i < fillreq_base + fillreq_size; i++) req_todo.push_back(i);
    wait_quiet();
    foreach (rec_addr[r]) if (rec_fill_cycle[rec_addr[r]] < 0) fail("a new record was never filled");
  endtask

  // Assert rst_n at a phase of a cycle in which the request port and either the result or
  // the fill port complete a handshake (a fill waits while a leaf reads the banks)
  task automatic reset_during_handshake(input int phase_ps, input bit with_fill);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail("no cycle with the handshakes to reset in");
    end while (!(req_valid && req_ready && (with_fill ? fill_valid && fill_ready : res_valid && res_ready)));
    #(phase_ps * 1ps);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * period_ps * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic run_reset_core();
    bit [255:0] excluded;
    int record;
    int phases [5];
    longint base [5];
    load_banks_file();
    load_exact_cases("", requests_base, requests_size);
    load_fill_cases();
    power_up_with_snapshot(int'($urandom_range(27 * period_ps / 10)) - period_ps);
    excluded = record_slots();
    pool_from_requests(excluded, 100);
    load_slots(pool_slots() | excluded);
    fill_pool_from(pool_slots());

    // mid-traffic resets at the minimum length, with traffic offered throughout
    res_ready_pct = 70;
    req_gap_min = 0;
    req_gap_max = 2;
    fill_gap_min = 0;
    fill_gap_max = 4;
    req_background = 1'b1;
    fill_background = 1'b1;
    record = 0;
    for (int n = 0; n < 4; n++) begin
      wait_cycles($urandom_range(120, 40));
      core_reset(random_phase());
      if (record < rec_addr.size()) begin
        queue_new_record(record);
        for (int i = fillreq_base; i < fillreq_base + fillreq_size; i++)
          if (req_slot(case_req[i]) == int'(rec_addr[record][7:0])) req_todo.push_back(i);
        record++;
      end
    end
    wait_cycles(100);

    // SNAP completing around the release of rst_n, alone and with presetn released first
    for (int tenth = 3; tenth <= 17; tenth++)
      snapshot_at_release(tenth * period_ps / 10, 1'b0, $sformatf("SNAP written %0d ps after rst_n rose",
                                                                   tenth * period_ps / 10));
    for (int tenth = -10; tenth <= 15; tenth += 5)
      snapshot_at_release(tenth * period_ps / 10, 1'b1, $sformatf("SNAP written %0d ps after rst_n rose, presetn first",
                                                                   tenth * period_ps / 10));

    // rst_n falls at several phases of a cycle with the ports mid-handshake
    phases = '{period_ps / 20, period_ps / 4, period_ps / 2, 3 * period_ps / 4, 19 * period_ps / 20};
    res_ready_pct = 100;
    req_gap_max = 0;
    fill_gap_max = 0;
    for (int with_fill = 0; with_fill < 2; with_fill++)
      foreach (phases[i]) begin
        reset_during_handshake(phases[i], 1'(with_fill));
        wait_cycles($urandom_range(60, 30));
      end
    res_ready_pct = 70;
    req_gap_max = 2;
    wait_cycles(200);
    wait_quiet();

    // rst_n falls while a result waits for res_ready
    res_ready_pct = 0;
    req_todo.push_back(req_pool[0]);
    while (!res_valid) @(posedge clk);
    core_reset(random_phase());
    res_ready_pct = 100;
    wait_quiet();

    // test_mode bypasses the reset synchronizer, so the ports reopen one edge after rst_n rises
    test_mode = 1'b1;
    core_reset(random_phase());
    wait_cycles(4);
    test_mode = 1'b0;
    for (int i = 0; i < 10; i++) req_todo.push_back(req_pool[i % req_pool.size()]);
    wait_quiet();

    // counters restart from zero, CTRL keeps its value over a core reset
    expect_current("after core resets");
    counts_tracked = 1'b0;
    apb_write(ADDR_CTRL, 32'h1);
    apb_expect(ADDR_CTRL, 32'h1, "CTRL written");
    core_reset(random_phase());
    wait_cycles(10);
    apb_expect(ADDR_CTRL, 32'h1, "CTRL after core reset");
    for (int i = 0; i < 20; i++) req_todo.push_back(req_pool[i % req_pool.size()]);
    wait_quiet();
    expect_counts("counting disabled after core reset", 0, 0, 0, 0);
    apb_write(ADDR_CTRL, 32'h3);
    wait_cycles(10);
    base = count_now;
    for (int i = 0; i < 20; i++) req_todo.push_back(req_pool[i % req_pool.size()]);
    wait_quiet();
    expect_counts("counting enabled again", count_now[0] - base[0], count_now[1] - base[1], count_now[2] - base[2],
                  count_now[3] - base[3]);
    expect_open_at_fall(0, 2);
  endtask

  task automatic run_reset_apb();
    logic [31:0] value;
    bit error;
    bit in_reset;
    snapshot_t snap;
    longint requests_before;
    longint results_before;
    int phases [5];
    load_banks_file();
    load_exact_cases("", requests_base, requests_size);
    power_up();
    pool_from_requests('0, 100);
    load_slots(pool_slots());
    fill_pool_from(pool_slots());
    res_ready_pct = 70;
    req_gap_min = 0;
    req_gap_max = 2;
    req_background = 1'b1;
    fill_background = 1'b1;
    wait_cycles(50);

    // APB reset with accept_enable low
    apb_write(ADDR_CTRL, 32'h2);
    apb_expect(ADDR_CTRL, 32'h2, "CTRL written");
    wait_cycles(6);
    requests_before = total_req;
    wait_cycles(20);
    if (total_req != requests_before) fail("request accepted with accept_enable low");
    apb_reset($urandom_range(PCLK_PS - 100, 100));
    apb_expect(ADDR_CTRL, 32'h3, "first access after an APB reset");
    wait_cycles(8);
    if (total_req == requests_before) fail("request port stays closed after an APB reset");

    // APB reset alone in mid-traffic
    for (int n = 0; n < 3; n++) begin
      requests_before = total_req;
      results_before = total_res;
      apb_reset($urandom_range(PCLK_PS - 100, 100));
      if (total_req == requests_before || total_res == results_before) fail("core traffic stopped during an APB reset");
      apb_expect(ADDR_ID, id_value(), "first access after an APB reset");
      apb_expect(ADDR_CTRL, 32'h3, "CTRL after an APB reset");
      apb_expect(ADDR_SNAP, 32'h0, "SNAP after an APB reset");
      apb_expect(ADDR_STATUS, 32'h0, "STATUS copy after an APB reset");
      for (int k = 0; k < 4; k++) apb_expect(ADDR_REQ_COUNT + 12'(4 * k), 32'h0, "counter copy after an APB reset");
      snapshot(snap);
    end

    // APB reset in each pclk cycle of a snapshot transfer
    for (int k = 0; k < 8; k++) begin
      snapshot_request();
      repeat (k) @(posedge pclk);
      apb_reset($urandom_range(PCLK_PS - 100, 100));
      apb_expect(ADDR_ID, id_value(), "first access after an APB reset in a snapshot");
      snapshot(snap);
    end

    // presetn falls at several phases of an access phase, which then completes only after the reset
    phases = '{PCLK_PS / 20, PCLK_PS / 4, PCLK_PS / 2, 3 * PCLK_PS / 4, 19 * PCLK_PS / 20};
    foreach (phases[i]) begin
      fork
        apb_transfer(1'b1, ADDR_CTRL, 32'h2, value, error, in_reset);
        begin
          @(posedge pclk);
          #(phases[i] * 1ps);
          presetn = 1'b0;
          #(APB_RESET_CYCLES * PCLK_PS * 1ps);
          presetn = 1'b1;
        end
      join
      if (!in_reset || error) fail("APB write completed in the cycle presetn fell");
      apb_expect(ADDR_CTRL, 32'h2, "CTRL after a write held over an APB reset");
      apb_write(ADDR_CTRL, 32'h3);
    end

    // accesses held through an APB reset take the response of the registers after it
    for (int setup_cycle = 0; setup_cycle < 4; setup_cycle++) begin
      apb_over_reset(1'b0, 12'hADC, setup_cycle, value, error);
      if (!error || value != 0)
        fail($sformatf("read of 0xADC held over an APB reset (setup in cycle %0d): pslverr %0d, prdata %08h",
                       setup_cycle, error, value));

      snapshot_request();
      snapshot_wait();
      apb_over_reset(1'b0, ADDR_SNAP, setup_cycle, value, error);
      if (error || value != 0)
        fail($sformatf("read of SNAP held over an APB reset (setup in cycle %0d): pslverr %0d, prdata %08h",
                       setup_cycle, error, value));

      snapshot_request();
      snapshot_wait();
      apb_read(ADDR_REQ_COUNT, value);
      if (value == 0) fail("bench error: no requests counted before the APB reset");
      apb_over_reset(1'b0, ADDR_REQ_COUNT, setup_cycle, value, error);
      if (error || value != 0)
        fail($sformatf("read of REQ_COUNT held over an APB reset (setup in cycle %0d): pslverr %0d, prdata %08h",
                       setup_cycle, error, value));

      apb_write(ADDR_CTRL, 32'h2);
      apb_over_reset(1'b0, ADDR_CTRL, setup_cycle, value, error);
      if (error || value != 32'h3)
        fail($sformatf("read of CTRL held over an APB reset (setup in cycle %0d): pslverr %0d, prdata %08h",
                       setup_cycle, error, value));

      apb_over_reset(1'b1, ADDR_STATUS, setup_cycle, value, error);
      if (!error) fail($sformatf("write to STATUS held over an APB reset (setup in cycle %0d) without pslverr", setup_cycle));
      apb_over_reset(1'b1, 12'hADC, setup_cycle, value, error);
      if (!error) fail($sformatf("write to 0xADC held over an APB reset (setup in cycle %0d) without pslverr", setup_cycle));
    end
    apb_expect(ADDR_CTRL, 32'h3, "CTRL after writes held over APB resets");

    // test_mode bypasses the APB reset synchronizer, so the first access takes no wait state
    test_mode = 1'b1;
    apb_reset($urandom_range(PCLK_PS - 100, 100));
    apb_expect(ADDR_CTRL, 32'h3, "first access after an APB reset with test_mode high");
    if (apb_last_waits != 0) fail("with test_mode high the first access after presetn rose waited");
    test_mode = 1'b0;
    apb_expect(ADDR_ID, id_value(), "ID after test_mode");

    wait_quiet();
    expect_current("after APB resets");
    expect_open_at_fall(3, 3);
  endtask

  // random inputs without reset, then both resets at their minimum lengths together
  task automatic random_start();
    repeat (40) begin
      clk_tick();
      req_valid = 1'($urandom);
      req_data = noise160();
      res_ready = 1'($urandom);
      fill_valid = 1'($urandom);
      fill_addr = 11'($urandom);
      fill_data = noise128();
      psel = 1'($urandom);
      penable = 1'($urandom);
      pwrite = 1'($urandom);
      paddr = 12'($urandom);
      pwdata = $urandom;
    end
    #($urandom_range(period_ps - 20, 10) * 1ps);
    monitor_on = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    req_valid = 1'b0;
    fill_valid = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    fork
      #(CORE_RESET_CYCLES * period_ps * 1ps) rst_n = 1'b1;
      #(APB_RESET_CYCLES * PCLK_PS * 1ps) presetn = 1'b1;
    join
  endtask

  task automatic run_reset_both();
    snapshot_t snap;
    logic [31:0] value;
    longint transfer;
    load_banks_file();
    load_exact_cases("", requests_base, requests_size);
    #(1ns);
    random_start();
    @(posedge pclk);
    apb_expect(ADDR_ID, id_value(), "first access after both resets");
    apb_expect(ADDR_CTRL, 32'h3, "CTRL after both resets");
    start_threads();
    pool_from_requests('0, 64);
    load_slots(pool_slots());
    fill_pool_from(pool_slots());
    res_ready_pct = 70;
    req_gap_min = 0;
    req_gap_max = 2;
    req_background = 1'b1;
    fill_background = 1'b1;
    wait_cycles(100);

    // two more random starts, then a bank reload since random fills spoil the banks
    for (int n = 0; n < 2; n++) begin
      wait_quiet(0);
      drive_on = 1'b0;
      hold_ports = 1'b1;
      monitor_on = 1'b0;
      random_start();
      hold_ports = 1'b0;
      drive_on = 1'b1;
      @(posedge pclk);
      apb_expect(ADDR_CTRL, 32'h3, "first access after both resets");
      load_slots(pool_slots());
      req_background = 1'b1;
      fill_background = 1'b1;
      wait_cycles(100);
    end

    // a core reset in each clk cycle of a snapshot transfer
    snapshot_request();
    transfer = cycle;
    snapshot_wait();
    transfer = cycle - transfer + 4;
    snapshot_read(snap);
    for (int k = 0; k <= transfer; k++) begin
      snapshot_request();
      fork
        begin
          repeat (k) @(posedge clk);
          core_reset(random_phase());
        end
        snapshot_wait();
      join
      snapshot_read(snap);
      if (k % 3 == 0) begin
        wait_cycles($urandom_range(20));
        snapshot(snap);
      end
    end
    // a snapshot requested while the core is in reset waits for the reset to end
    for (int n = 0; n < 2; n++) begin
      fork
        begin
          @(posedge clk);
          #(random_phase() * 1ps);
          rst_n = 1'b0;
          #(120 * period_ps * 1ps);
          rst_n = 1'b1;
        end
        begin
          wait_cycles(8);
          snapshot_request();
          while (!rst_n) begin
            apb_read(ADDR_SNAP, value);
            if (!rst_n && !value[0])
              fail($sformatf("snapshot requested in a core reset finished during it: SNAP %08h, request %0d since the APB reset",
                             value, snap_requests));
          end
        end
      join
      snapshot_wait();
      snapshot_read(snap);
    end

    wait_quiet();
    expect_current("after the resets");
  endtask

  task automatic run_idle_gaps();
    int directed [$];
    int next;
    load_banks_file();
    load_exact_cases("", requests_base, requests_size);
    load_exact_cases("sat", sat_base, sat_size);
    load_exact_cases("count", count_base, count_size);
    load_exact_cases("conserv", conserv_base, conserv_size);
    power_up();
    pool_from_requests('0, 90);
    load_slots(pool_slots() | slots_of(sat_base, sat_size) | slots_of(count_base, count_size)
               | slots_of(conserv_base, conserv_size));
    res_ready_pct = 100;

    // gaps after the previous request
    next = 0;
    wait_quiet(40);
    for (int gap = 1; gap <= 40; gap++) send_and_wait(req_pool[(next++) % req_pool.size()], gap);
    wait_quiet(40);

    // gaps after the previous result, into an idle block
    measure_todo = 1'b1;
    for (int gap = 1; gap <= 40; gap += 3) begin
      wait_quiet(gap - 1);
      send_and_wait(req_pool[(next++) % req_pool.size()], 0);
    end
    measure_todo = 1'b0;
    wait_quiet();

    // box counts and saturated hits alone, then grazing and axis-aligned rays in a stream
    for (int i = 0; i < sat_size; i++) directed.push_back(sat_base + i);
    for (int i = 0; i < count_size; i++) directed.push_back(count_base + i);
    foreach (directed[i]) begin
      wait_quiet($urandom_range(24));
      send_and_wait(directed[i], 0);
    end
    req_gap_min = 0;
    req_gap_max = 3;
    for (int i = 0; i < conserv_size; i++) begin
      directed.push_back(conserv_base + i);
      req_todo.push_back(conserv_base + i);
    end
    wait_quiet();
    req_gap_min = 0;
    req_gap_max = 1;
    res_ready_pct = 60;
    foreach (directed[i]) req_todo.push_back(directed[i]);
    wait_quiet();
    expect_current("idle gaps");
  endtask

  // Every tile vector through all eight tiles. The vector's box fills every bank of a slot, so
  // each box of the leaf must give the vector's own hit and entry. A slot is refilled only after
  // the result of its last request has left, so no request races with a fill of its slot.
  localparam int TILE_CASE_SLOT = 236;
  localparam int TILE_CASE_SLOTS = 12;

  task automatic run_tile_cases();
    logic [271:0] vectors [$];
    logic [133:0] ray;
    logic [111:0] box;
    logic [13:0]  tag;
    longint       slot_request [TILE_CASE_SLOTS];
    longint       pushed;
    int           slot;
    fill_t        item;
    read_hex("tile_vectors", 263, vectors);
    power_up();
    res_ready_pct = 90;
    req_gap_min = 0;
    req_gap_max = 0;
    fill_gap_min = 0;
    fill_gap_max = 0;
    foreach (slot_request[s]) slot_request[s] = -1;
    pushed = 0;
    foreach (vectors[i]) begin
      {ray, box} = vectors[i][262:17];
      slot = i % TILE_CASE_SLOTS;
      while (slot_request[slot] >= 0 && total_res <= slot_request[slot]) @(posedge clk);
      for (int b = 0; b < 8; b++) begin
        item.addr = 11'(b * 256 + TILE_CASE_SLOT + slot);
        item.data = {16'(i), box};
        item.is_new = 1'b0;
        fill_todo.push_back(item);
      end
      while (fill_todo.size() != 0 || fill_busy) @(posedge clk);

      // full leaves, so that every tile is compared
      tag = 14'($urandom);
      case_req.push_back({tag, 4'd8, 8'(TILE_CASE_SLOT + slot), ray});
      case_res.push_back(assemble({8{vectors[i][16]}}, {8{vectors[i][15:0]}}, 4'd8, tag));
      case_old.push_back('0);
      case_new.push_back('0);
      case_perbox.push_back(1'b0);
      case_name.push_back($sformatf("tile_vectors.hex line %0d", i + 1));
      slot_request[slot] = pushed++;
      req_todo.push_back(case_req.size() - 1);
    end
    wait_quiet();
    expect_current("tile cases");
  endtask

  task automatic run_apb();
    logic [31:0] value;
    bit error;
    bit in_reset;
    snapshot_t snap;
    longint cut;
    longint frozen [5];
    longint resumed [5];
    int errors;
    logic [11:0] read_only [6];
    logic [11:0] unmapped [6];
    load_banks_file();
    load_exact_cases("", requests_base, requests_size);
    load_exact_cases("count", count_base, count_size);
    power_up();
    pool_from_requests('0, 60);
    load_slots(pool_slots() | slots_of(count_base, count_size));

    // identity, reset values and decoding
    @(posedge pclk);
    apb_expect(ADDR_ID, id_value(), "ID");
    apb_expect(ADDR_CTRL, 32'h3, "CTRL reset value");
    apb_expect(ADDR_SNAP, 32'h0, "SNAP reset value");
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_REQ_COUNT, ADDR_RES_COUNT, ADDR_FILL_COUNT, ADDR_ERR_COUNT};
    unmapped = '{12'h020, 12'h024, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (read_only[i]) apb_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'h1, 1'b1);
      apb_read(unmapped[i], value, 1'b1);
    end
    apb_expect(ADDR_ID, id_value(), "ID after a write");
    apb_expect(ADDR_CTRL, 32'h3, "CTRL after writes elsewhere");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_expect(ADDR_CTRL, 32'h2, "CTRL ignores unlisted bits");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, 32'h3, "CTRL ignores unlisted bits");
    apb_write(ADDR_SNAP, 32'hFFFF_FFFE);
    repeat (10) @(posedge pclk);
    apb_expect(ADDR_SNAP, 32'h0, "SNAP after a write of zero");

    // Unaligned addresses lie outside the map, so they change nothing. Their pslverr and prdata
    // are not specified and not checked. The writes carry values that CTRL and SNAP would take.
    for (int offset = 1; offset < 4; offset++)
      for (int word = 0; word < 9; word++) begin
        apb_transfer(1'b0, 12'(4 * word + offset), '0, value, error, in_reset);
        apb_transfer(1'b1, 12'(4 * word + offset), word == 1 ? 32'h0 : 32'h1, value, error, in_reset);
        if (in_reset) fail("bench error: APB reset in the unaligned accesses");
      end
    apb_expect(ADDR_CTRL, 32'h3, "CTRL after unaligned writes");
    apb_expect(ADDR_SNAP, 32'h0, "SNAP after unaligned writes");
    apb_expect(ADDR_ID, id_value(), "ID after unaligned accesses");

    // counters after known traffic, with count errors
    res_ready_pct = 80;
    req_gap_max = 2;
    foreach (req_pool[i]) req_todo.push_back(req_pool[i]);
    for (int i = 0; i < count_size; i++) req_todo.push_back(count_base + i);
    wait_quiet();
    errors = 0;
    for (int i = 0; i < count_size; i++) errors += count_error(case_req[count_base + i]);
    foreach (req_pool[i]) errors += count_error(case_req[req_pool[i]]);
    expect_counts("known traffic", total_req, total_res, total_fill, errors);

    // STATUS with the result port stalled
    res_ready_pct = 0;
    req_gap_max = 0;
    for (int i = 0; i < 40; i++) req_todo.push_back(req_pool[i % req_pool.size()]);
    while (req_todo.size() != 0 || req_busy) @(posedge clk);
    wait_cycles(60);
    snapshot(snap);
    if (snap.status[12:8] != CREDITS || snap.status[6:0] != 40 - CREDITS)
      fail($sformatf("stalled: STATUS in flight %0d, occupancy %0d, expected %0d and %0d", snap.status[12:8],
                     snap.status[6:0], CREDITS, 40 - CREDITS));
    if (snap.count[0] - snap.count[1] != 40) fail("stalled: counters disagree with the traffic");
    res_ready_pct = 100;
    wait_quiet();

    // accept_enable low closes the request port
    req_background = 1'b1;
    req_gap_max = 0;
    res_ready_pct = 100;
    wait_cycles(30);
    apb_write(ADDR_CTRL, 32'h2);
    wait_cycles(6);
    cut = total_req;
    repeat (100) begin
      @(posedge clk);
      if (req_ready) fail("req_ready high with accept_enable low");
    end
    while (expected.size() != 0) @(posedge clk);
    if (total_req != cut) fail("request accepted with accept_enable low");
    apb_write(ADDR_CTRL, 32'h3);
    wait_cycles(10);
    if (total_req == cut) fail("requests not accepted after accept_enable rose");
    wait_quiet();

    // count_enable low freezes the counters
    expect_current("before count_enable low");
    counts_tracked = 1'b0;
    frozen = count_now;
    apb_write(ADDR_CTRL, 32'h1);
    apb_expect(ADDR_CTRL, 32'h1, "CTRL written");
    wait_cycles(6);
    fill_pool_from(pool_slots());
    for (int i = 0; i < 30; i++) req_todo.push_back(req_pool[i % req_pool.size()]);
    for (int i = 0; i < count_size; i++) req_todo.push_back(count_base + i);
    fill_background = 1'b1;
    wait_cycles(60);
    wait_quiet();
    snapshot_request();
    snapshot_wait();
    apb_read(ADDR_STATUS, value);
    for (int k = 0; k < 4; k++) begin
      apb_read(ADDR_REQ_COUNT + 12'(4 * k), value);
      if (value != frozen[k]) fail($sformatf("counter %0d moved from %0d to %0d with count_enable low", k, frozen[k], value));
    end
    apb_write(ADDR_CTRL, 32'h3);
    wait_cycles(6);
    resumed = count_now;
    for (int i = 0; i < 10; i++) req_todo.push_back(req_pool[i]);
    for (int i = 0; i < count_size; i++) req_todo.push_back(count_base + i);
    wait_quiet();
    expect_counts("count_enable high again", frozen[0] + count_now[0] - resumed[0], frozen[1] + count_now[1] - resumed[1],
                  frozen[2] + count_now[2] - resumed[2], frozen[3] + count_now[3] - resumed[3]);
  endtask

  initial begin
    for (int a = 0; a < 2048; a++) begin
      rec_of_addr[a] = -1;
      rec_fill_cycle[a] = -1;
      rec_unsure[a] = 1'b0;
      rec_queued[a] = 1'b0;
    end
    for (int k = 0; k < 5; k++) count_now[k] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    #1ps;
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "idle": run_idle();
      "backpressure": run_backpressure();
      "burst": run_burst();
      "fill_race": run_fill_race();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "idle_gaps": run_idle_gaps();
      "apb": run_apb();
      "tile_cases": run_tile_cases();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (expected.size() != 0) fail("results outstanding at the end");
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
