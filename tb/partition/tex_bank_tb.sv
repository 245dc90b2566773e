`timescale 1ns/1ps

module tex_bank_tb;

  typedef logic [32:0] address_t;

  typedef struct packed {
    address_t    addr;
    logic [15:0] mask;
    logic [3:0]  quad;
    int unsigned sent;
  } request_t;

  localparam int MAX_FAILS = 10;
  localparam int IDLE_LAG = 3;

  string test_name = "traffic";
  string stepping = "A0";
  int unsigned seed = 1;
  real period = 1.0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  logic         req_valid = 1'b0;
  address_t     req_addr = '0;
  logic [15:0]  req_mask = '0;
  logic [3:0]   req_quad = '0;
  logic         req_credit;
  logic [3:0]   window_head = '0;
  logic         resp_valid;
  logic [255:0] resp_data;
  logic [15:0]  resp_mask;
  logic [3:0]   resp_quad;
  logic         fill_valid = 1'b0;
  logic [2:0]   fill_entry = '0;
  logic [255:0] fill_data = '0;
  logic         l2_valid;
  address_t     l2_addr;
  logic [2:0]   l2_entry;
  logic         l2_credit = 1'b0;
  logic         invalidate = 1'b0;
  logic         idle;
  logic         hit_event;
  logic         miss_event;
  logic         fill_unexpected;
  logic [3:0]   scan_out;

  tex_bank dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_mask       (req_mask),
    .req_quad       (req_quad),
    .req_credit     (req_credit),
    .window_head    (window_head),
    .resp_valid     (resp_valid),
    .resp_data      (resp_data),
    .resp_mask      (resp_mask),
    .resp_quad      (resp_quad),
    .fill_valid     (fill_valid),
    .fill_entry     (fill_entry),
    .fill_data      (fill_data),
    .l2_valid       (l2_valid),
    .l2_addr        (l2_addr),
    .l2_entry       (l2_entry),
    .l2_credit      (l2_credit),
    .invalidate     (invalidate),
    .idle           (idle),
    .hit_event      (hit_event),
    .miss_event     (miss_event),
    .fill_unexpected(fill_unexpected)
  );

  // random numbers
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h9e37_79b9_7f4a_7c15) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [255:0] sector_data(address_t addr, logic [7:0] generation);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      logic [63:0] mix;
      mix = {23'd0, addr, 3'(word), generation} * 64'hbf58_476d_1ce4_e5b9;
      mix = mix ^ (mix >> 31);
      data[32*word +: 32] = mix[31:0] ^ mix[63:32];
    end
    return data;
  endfunction

  // four tags per set, so no line is ever replaced
  function automatic address_t pool_address();
    return {27'(random_range(0, 3)), 4'(random_range(0, 15)), 2'(random_range(0, 3))};
  endfunction

  // bench state
  int unsigned cycle = 0;
  int fail_count = 0;
  bit finishing = 0;
  bit in_reset = 1;
  int unsigned reset_sample = 0;
  int unsigned release_sample = 32'hffff_0000;
  bit traffic_on = 0;
  int gap_percent = 30;
  logic [7:0] generation = 8'd1;

  int unsigned credits = 8;
  int unsigned l2_credits_owed = 0;
  logic [3:0] next_quad = '0;
  request_t sent_queue[$];
  bit outcome_queue[$];
  address_t l2_expect[$];
  bit present [address_t];
  int reset_left = 6;
  int unsigned reset_at = 0;
  int reset_offset = -1;
  bit reset_wanted = 1;
  bit entry_busy [8];
  address_t entry_addr [8];
  int unsigned entry_due [8];
  int unsigned credit_due[$];
  int unsigned responses = 0;
  int unsigned lookups = 0;
  int unsigned quiet_samples = 0;
  address_t directed_addr = '0;
  bit directed_pending = 0;

  function automatic void finish_now();
    if (finishing) return;
    finishing = 1;
    $display("requests answered %0d, lookups %0d", responses, lookups);
    if (fail_count == 0 && responses > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      if (fail_count == 0) $display("BENCH FAIL: cycle %0d: no request was answered", cycle);
      $fatal(1, "%0d checks failed", fail_count);
    end
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    fail_count++;
    if (fail_count >= MAX_FAILS) finish_now();
  endfunction

  function automatic void flush();
    sent_queue.delete();
    outcome_queue.delete();
    l2_expect.delete();
    present.delete();
    credit_due.delete();
    for (int entry = 0; entry < 8; entry++) entry_busy[entry] = 0;
    credits = 8;
    next_quad = '0;
    directed_pending = 0;
    generation++;
  endfunction

  // checks of every sample
  function automatic void check_reset_outputs();
    if (req_credit !== 1'b0 || resp_valid !== 1'b0 || l2_valid !== 1'b0 || hit_event !== 1'b0 || miss_event !== 1'b0 ||
        fill_unexpected !== 1'b0 || idle !== 1'b1)
      fail($sformatf("in reset: req_credit %b resp_valid %b l2_valid %b hit_event %b miss_event %b fill_unexpected %b idle %b",
                     req_credit, resp_valid, l2_valid, hit_event, miss_event, fill_unexpected, idle));
  endfunction

  function automatic void take_response();
    request_t request;
    if (sent_queue.size() == 0) begin
      fail("response with no request in the bank");
      return;
    end
    request = sent_queue.pop_front();
    if (resp_data !== sector_data(request.addr, generation) || resp_mask !== request.mask || resp_quad !== request.quad)
      fail($sformatf("response for %h: data %s, mask %h quad %0d, expected mask %h quad %0d", request.addr,
                     resp_data === sector_data(request.addr, generation) ? "right" : "wrong", resp_mask, resp_quad, request.mask,
                     request.quad));
    responses++;
  endfunction

  function automatic void take_event(bit miss);
    if (outcome_queue.size() == 0) begin
      fail($sformatf("%s event with no request waiting for its lookup", miss ? "miss" : "hit"));
      return;
    end
    if (outcome_queue.pop_front() != miss) fail($sformatf("lookup counted as a %s, expected a %s", miss ? "miss" : "hit",
                                                         miss ? "hit" : "miss"));
    lookups++;
  endfunction

  function automatic void take_l2_request();
    int entry;
    entry = int'(l2_entry);
    if (l2_expect.size() == 0) begin
      fail($sformatf("L2 request for %h with no miss looked up", l2_addr));
      return;
    end
    if (l2_addr !== l2_expect[0]) fail($sformatf("L2 request for %h, expected %h", l2_addr, l2_expect[0]));
    void'(l2_expect.pop_front());
    if (entry_busy[entry]) fail($sformatf("L2 request on fill entry %0d, which is outstanding", entry));
    entry_busy[entry] = 1;
    entry_addr[entry] = l2_addr;
    entry_due[entry] = cycle + 32'(random_range(2, 30));
    credit_due.push_back(cycle + 32'(random_range(1, 12)));
  endfunction

  // the lookup outcome of every request is known when it is sent, because no line is replaced
  function automatic void send_request(address_t addr);
    request_t request;
    request.addr = addr;
    request.mask = 16'(random32()) | 16'd1;
    request.quad = next_quad;
    request.sent = cycle;
    next_quad++;
    sent_queue.push_back(request);
    if (!present.exists(addr)) begin
      outcome_queue.push_back(1);
      l2_expect.push_back(addr);
      present[addr] = 1;
    end else begin
      outcome_queue.push_back(0);
    end
    credits--;
    req_valid <= 1'b1;
    req_addr <= addr;
    req_mask <= request.mask;
    req_quad <= request.quad;
  endfunction

  // drivers
  // the pin is driven from the clocked process, so the edges counted from it are exact
  function automatic void drive_reset();
    if (reset_wanted || cycle == reset_at) begin
      reset_wanted = 0;
      in_reset = 1;
      rst_n <= 1'b0;
      reset_sample = cycle;
      release_sample = 32'hffff_0000;
    end else if (in_reset && rst_n === 1'b0) begin
      reset_left--;
      if (reset_left <= 0) begin
        rst_n <= 1'b1;
        release_sample = cycle;
        flush();
      end
    end else if (in_reset) begin
      in_reset = 0;
    end
  endfunction

  // a directed request may take a reset with it, in the same cycle or a given number of cycles later
  function automatic void drive();
    int chosen;
    req_valid <= 1'b0;
    req_addr <= address_t'({random32(), random32()});
    fill_valid <= 1'b0;
    fill_entry <= 3'(random32());
    l2_credit <= 1'b0;
    if (in_reset) begin
      drive_reset();
      return;
    end

    if (directed_pending && credits > 0 && sent_queue.size() < 8) begin
      send_request(directed_addr);
      directed_pending = 0;
      if (reset_offset >= 0) begin
        reset_at = cycle + 32'(reset_offset);
        reset_left = 8;
        reset_offset = -1;
      end
    end else if (traffic_on && credits > 0 && sent_queue.size() < 8 && random_range(0, 99) >= gap_percent) begin
      send_request(pool_address());
    end
    window_head <= (sent_queue.size() != 0) ? sent_queue[0].quad : next_quad;

    chosen = -1;
    for (int entry = 0; entry < 8; entry++)
      if (entry_busy[entry] && entry_due[entry] <= cycle && (chosen < 0 || random_range(0, 1) == 1)) chosen = entry;
    if (chosen >= 0) begin
      fill_valid <= 1'b1;
      fill_entry <= 3'(chosen);
      fill_data <= sector_data(entry_addr[chosen], generation);
      entry_busy[chosen] = 0;
    end
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      l2_credit <= 1'b1;
      void'(credit_due.pop_front());
    end
    drive_reset();
  endfunction

  always @(posedge core_clk) begin
    sample();
  end

  function automatic void sample();
    bit busy;
    cycle++;

    // reset values from the second edge after the pin falls until the first edge after it rises
    if (cycle >= reset_sample + 3 && cycle <= release_sample + 2) check_reset_outputs();

    if (!in_reset && cycle > release_sample + 2) begin
      if (req_credit === 1'b1) credits++;
      if (credits > 8) fail($sformatf("%0d request credits returned, at most 8 exist", credits));
      if (hit_event === 1'b1 && miss_event === 1'b1) fail("hit and miss events in one cycle");
      if (hit_event === 1'b1) take_event(0);
      if (miss_event === 1'b1) take_event(1);
      if (l2_valid === 1'b1) take_l2_request();
      if (resp_valid === 1'b1) take_response();

      // idle is 0 from the third edge after a request arrives until its response, and 1 once the bank is empty
      busy = sent_queue.size() != 0 && cycle >= sent_queue[0].sent + IDLE_LAG;
      if (resp_valid === 1'b1) busy = 1;
      if (busy && idle !== 1'b0) fail($sformatf("idle %b with a request of cycle %0d in the bank", idle, sent_queue.size() != 0 ?
                                                sent_queue[0].sent : 0));
      quiet_samples = (sent_queue.size() == 0 && !any_entry_busy()) ? quiet_samples + 1 : 0;
      if (quiet_samples > 4 && idle !== 1'b1) fail($sformatf("idle %b with the bank empty for %0d cycles", idle, quiet_samples));
      if ($isunknown({req_credit, resp_valid, l2_valid, hit_event, miss_event, fill_unexpected, idle}))
        fail("unknown control output");
      if (fill_unexpected === 1'b1) fail("a fill was reported unexpected");
    end
    drive();
  endfunction

  function automatic bit any_entry_busy();
    for (int entry = 0; entry < 8; entry++) if (entry_busy[entry]) return 1;
    return l2_expect.size() != 0;
  endfunction

  // resets
  task automatic reset_for(int cycles);
    reset_left = cycles;
    reset_wanted = 1;
    wait (!reset_wanted);
    wait (!in_reset);
  endtask

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while ((sent_queue.size() != 0 || any_entry_busy() || directed_pending) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 5000) begin
      fail("the bank did not drain");
      finish_now();
    end
    repeat (6) @(posedge core_clk);
  endtask

  task automatic send_directed(address_t addr);
    directed_addr = addr;
    directed_pending = 1;
    while (directed_pending) @(posedge core_clk);
  endtask

  // a reset from the cycle of a request to nine cycles after it, for a miss and for a hit
  task automatic reset_after_lookups();
    /* verilator unroll_disable */
    for (int offset = 0; offset < 10; offset++) begin
      address_t addr;
      addr = {27'(100 + offset), 4'(offset), 2'(offset % 4)};
      reset_offset = offset;
      send_directed(addr);
      wait (in_reset);
      wait (!in_reset);
      repeat (4) @(posedge core_clk);

      send_directed(addr);
      wait_quiet();
      reset_offset = offset;
      send_directed(addr);
      wait (in_reset);
      wait (!in_reset);
      repeat (4) @(posedge core_clk);
    end
  endtask

  initial begin
    string period_text;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stepping=%s", stepping));
    if ($value$plusargs("period_ns=%s", period_text)) period = period_text.atoreal();
    random_state = random_state ^ {32'(seed), ~32'(seed)};
    void'(random32());
    $display("bank test %s seed %0d stepping %s period %.3f ns", test_name, seed, stepping, period);

    fork
      forever begin
        #(period / 2.0);
        core_clk = ~core_clk;
      end
    join_none

    wait (!in_reset);
    case (test_name)
      "traffic": begin
        traffic_on = 1;
        repeat (3000) @(posedge core_clk);
        traffic_on = 0;
        wait_quiet();
        reset_after_lookups();
        traffic_on = 1;
        repeat (1000) @(posedge core_clk);
        traffic_on = 0;
        wait_quiet();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (sent_queue.size() != 0) fail($sformatf("%0d requests never answered", sent_queue.size()));
    finish_now();
  end

  initial begin
    #(200000.0 * period);
    fail("watchdog: the run is longer than 200000 cycles");
    finish_now();
  end

endmodule
