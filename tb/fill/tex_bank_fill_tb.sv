`timescale 1ns/1ps

module tex_bank_fill_tb;

  typedef logic [32:0] address_t;

  typedef struct packed {
    address_t    addr;
    logic [15:0] mask;
    logic [3:0]  quad;
  } request_t;

  typedef struct packed {
    logic [2:0] entry;
    logic       own;
  } fill_t;

  localparam int MAX_FAILS = 10;
  localparam int CYCLE_LIMIT = 20000;
  localparam int PULSE_WAIT = 8;

  string test_name = "free_entry";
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
  logic [63:0] random_state = 64'hbb67_ae85_84ca_a73b;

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

  function automatic logic [255:0] random_sector_data();
    logic [255:0] data;
    for (int word = 0; word < 8; word++) data[32*word +: 32] = random32();
    return data;
  endfunction

  // every fill carries its own data, so a response shows which fill it was read from
  function automatic logic [255:0] sector_data(address_t addr, int unsigned serial);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      logic [63:0] mix;
      mix = {addr, 3'(word), 28'(serial)} * 64'hbf58_476d_1ce4_e5b9;
      mix = mix ^ (mix >> 31);
      data[32*word +: 32] = mix[31:0] ^ mix[63:32];
    end
    return data;
  endfunction

  function automatic address_t address_of(int tag, int set, int sector);
    return {27'(tag), 4'(set), 2'(sector)};
  endfunction

  // bench state
  int unsigned cycle = 0;
  int fail_count = 0;
  bit finishing = 0;
  bit checking = 0;
  bit started = 0;

  int unsigned credits = 8;
  logic [3:0]  next_quad = '0;
  address_t    send_queue[$];
  request_t    waiting[$];
  bit          outcome_queue[$];
  address_t    l2_expect[$];
  bit          present [address_t];
  int unsigned responses = 0;
  int unsigned lookups = 0;

  // L2 side: every request's own fill and its slot credit, both of which a test may hold
  bit           fill_hold = 0;
  bit           credit_hold = 0;
  int           fill_delay_max = 20;
  bit           duplicate_next = 0;
  bit           entry_sent [8];
  bit           entry_queued [8];
  address_t     entry_addr [8];
  int unsigned  entry_due [8];
  int unsigned  credit_owed = 0;
  int unsigned  l2_requests = 0;
  int unsigned  own_fills = 0;
  int unsigned  fill_serial = 0;
  fill_t        fill_queue[$];
  logic [255:0] fill_data_of [address_t];
  int unsigned  stale_sent = 0;
  int unsigned  pulses_seen = 0;

  function automatic void finish_now();
    if (finishing) return;
    finishing = 1;
    $display("requests answered %0d, lookups %0d, L2 requests %0d, own fills %0d, stale fills %0d, pulses %0d", responses, lookups,
             l2_requests, own_fills, stale_sent, pulses_seen);
    if (fail_count == 0 && responses > 0 && stale_sent + own_fills > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      if (fail_count == 0) $display("BENCH FAIL: cycle %0d: no request was answered or no fill sent", cycle);
      $fatal(1, "%0d checks failed", fail_count);
    end
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    fail_count++;
    if (fail_count >= MAX_FAILS) finish_now();
  endfunction

  // outputs
  function automatic void take_response();
    request_t request;
    if (waiting.size() == 0) begin
      fail("response with no request in the bank");
      return;
    end
    request = waiting.pop_front();
    if (!fill_data_of.exists(request.addr))
      fail($sformatf("response for %h (quad %0d) before its fill was sent", request.addr, request.quad));
    else if (resp_data !== fill_data_of[request.addr])
      fail($sformatf("response for %h (quad %0d) carries %h, its fill carried %h", request.addr, request.quad, resp_data[63:0],
                     fill_data_of[request.addr][63:0]));
    if (resp_mask !== request.mask || resp_quad !== request.quad)
      fail($sformatf("response for %h: mask %h quad %0d, expected mask %h quad %0d", request.addr, resp_mask, resp_quad, request.mask,
                     request.quad));
    responses++;
  endfunction

  function automatic void take_event(bit miss);
    if (outcome_queue.size() == 0) begin
      fail($sformatf("%s event with no lookup due", miss ? "miss" : "hit"));
      return;
    end
    if (outcome_queue.pop_front() != miss) fail($sformatf("lookup counted as a %s, expected a %s", miss ? "miss" : "hit", miss ? "hit" : "miss"));
    lookups++;
  endfunction

  function automatic void take_l2_request();
    int entry;
    entry = int'(l2_entry);
    if (l2_expect.size() == 0) begin
      fail($sformatf("L2 request for %h with no miss waiting", l2_addr));
      return;
    end
    if (l2_addr !== l2_expect[0]) fail($sformatf("L2 request for %h, expected %h", l2_addr, l2_expect[0]));
    void'(l2_expect.pop_front());
    if (entry_sent[entry]) fail($sformatf("L2 request on fill entry %0d, whose fill is still outstanding", entry));
    entry_sent[entry] = 1;
    entry_queued[entry] = 0;
    entry_addr[entry] = l2_addr;
    entry_due[entry] = cycle + 32'(random_range(0, fill_delay_max));
    credit_owed++;
    l2_requests++;
  endfunction

  // inputs
  // the lookup outcome of every request is known when it is sent, because no line is replaced
  function automatic void send_request(address_t addr);
    request_t request;
    request.addr = addr;
    request.mask = 16'(random32()) | 16'd1;
    request.quad = next_quad;
    next_quad++;
    waiting.push_back(request);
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

  // Own fills are queued when due, a duplicate right behind one when asked for. The queue
  // sends one fill per cycle, and a stale one carries random data.
  function automatic void drive_fills();
    fill_t fill;
    if (!fill_hold) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (entry_sent[entry] && !entry_queued[entry] && entry_due[entry] <= cycle) begin
          fill.entry = 3'(entry);
          fill.own = 1'b1;
          fill_queue.push_back(fill);
          entry_queued[entry] = 1;
          if (duplicate_next) begin
            fill.own = 1'b0;
            fill_queue.push_back(fill);
            duplicate_next = 0;
          end
        end
      end
    end

    fill_valid <= 1'b0;
    fill_entry <= 3'(random32());
    fill_data <= random_sector_data();
    if (fill_queue.size() != 0) begin
      fill = fill_queue.pop_front();
      fill_valid <= 1'b1;
      fill_entry <= fill.entry;
      if (fill.own) begin
        logic [255:0] data;
        if (!entry_sent[fill.entry]) fail($sformatf("bench: own fill for entry %0d, which has no request", fill.entry));
        fill_serial++;
        data = sector_data(entry_addr[fill.entry], fill_serial);
        fill_data <= data;
        fill_data_of[entry_addr[fill.entry]] = data;
        entry_sent[fill.entry] = 0;
        own_fills++;
      end else begin
        stale_sent++;
      end
    end
  endfunction

  function automatic void drive();
    req_valid <= 1'b0;
    req_addr <= address_t'({random32(), random32()});
    req_mask <= 16'(random32());
    req_quad <= 4'(random32());
    l2_credit <= 1'b0;
    if (!checking) return;

    if (send_queue.size() != 0 && credits > 0 && waiting.size() < 8) send_request(send_queue.pop_front());
    window_head <= (waiting.size() != 0) ? waiting[0].quad : next_quad;
    drive_fills();
    if (credit_owed > 0 && !credit_hold) begin
      l2_credit <= 1'b1;
      credit_owed--;
    end
  endfunction

  // outputs are read as they stood before the edge, and inputs change after it
  always @(posedge core_clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown({req_credit, resp_valid, l2_valid, hit_event, miss_event, fill_unexpected}))
        fail("unknown control output");
      if (req_credit === 1'b1) credits++;
      if (credits > 8) fail($sformatf("%0d request credits returned, at most 8 exist", credits));
      if (hit_event === 1'b1 && miss_event === 1'b1) fail("hit and miss events in one cycle");
      if (hit_event === 1'b1) take_event(0);
      if (miss_event === 1'b1) take_event(1);
      if (l2_valid === 1'b1) take_l2_request();
      if (resp_valid === 1'b1) take_response();
      if (fill_unexpected === 1'b1) begin
        pulses_seen++;
        if (pulses_seen > stale_sent) fail($sformatf("fill_unexpected pulse %0d after only %0d stale fills", pulses_seen, stale_sent));
      end
    end
    drive();
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: the run is longer than %0d cycles", CYCLE_LIMIT));
      finish_now();
    end
  end

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_quiet(string name);
    int waited;
    waited = 0;
    while (send_queue.size() != 0 || waiting.size() != 0 || l2_expect.size() != 0 || fill_queue.size() != 0 || any_sent() ||
           credit_owed != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: the bank did not drain (%0d requests waiting, %0d misses not sent)", name, waiting.size(), l2_expect.size()));
        finish_now();
      end
    end
    wait_cycles(PULSE_WAIT);
    check_pulses(name);
  endtask

  function automatic bit any_sent();
    for (int entry = 0; entry < 8; entry++) if (entry_sent[entry]) return 1;
    return 0;
  endfunction

  // one pulse for every stale fill and none for an own fill, counted afresh after a mismatch
  function automatic void check_pulses(string name);
    if (pulses_seen != stale_sent) begin
      fail($sformatf("%s: %0d fill_unexpected pulses for %0d stale fills", name, pulses_seen, stale_sent));
      pulses_seen = stale_sent;
    end
  endfunction

  task automatic stale_fill(int entry, string name);
    fill_t fill;
    fill.entry = 3'(entry);
    fill.own = 1'b0;
    fill_queue.push_back(fill);
    wait (fill_queue.size() == 0);
    wait_cycles(PULSE_WAIT);
    check_pulses($sformatf("%s, stale fill for entry %0d", name, entry));
  endtask

  task automatic wait_l2_requests(int unsigned count, string name);
    int waited;
    waited = 0;
    while (l2_requests < count && waited < 500) begin
      @(negedge core_clk);
      waited++;
    end
    if (l2_requests < count) fail($sformatf("%s: %0d of %0d L2 requests sent", name, l2_requests, count));
  endtask

  task automatic send(address_t addr);
    send_queue.push_back(addr);
  endtask

  function automatic void shuffle(ref int list[$]);
    for (int index = list.size() - 1; index > 0; index--) begin
      int other;
      int keep;
      other = random_range(0, index);
      keep = list[index];
      list[index] = list[other];
      list[other] = keep;
    end
  endfunction

  // tests
  // misses whose fills come from the first allowed cycle on, a second lookup while one is
  // pending, and a re-read of every sector
  task automatic run_sent_entry();
    address_t first[$];
    address_t list[$];
    for (int index = 0; index < 16; index++) first.push_back(address_of(40 + index / 8, index, random_range(0, 3)));
    fill_delay_max = 0;
    foreach (first[index]) send(first[index]);
    wait_quiet("fills in the first cycle");
    fill_delay_max = 20;
    for (int index = 0; index < 16; index++) list.push_back(address_of(50, index, random_range(0, 3)));
    foreach (list[index]) begin
      send(list[index]);
      if (random_range(0, 2) == 0) send(list[index]);
    end
    wait_quiet("fills after a delay");
    foreach (first[index]) send(first[index]);
    foreach (list[index]) send(list[index]);
    wait_quiet("re-read");
  endtask

  // Every lookup writes its fields into the first free entry, so stale fills for free entries
  // name a valid sector and a pending one. Both must read their own fill afterwards.
  task automatic run_free_entry();
    address_t valid;
    address_t pending;
    address_t later;
    int entries[$];
    valid = address_of(60, 3, random_range(0, 3));
    pending = address_of(61, 5, random_range(0, 3));
    later = address_of(62, 7, random_range(0, 3));

    // never used since reset
    for (int entry = 0; entry < 8; entry++) entries.push_back(entry);
    shuffle(entries);
    /* verilator unroll_disable */
    for (int index = 0; index < 3; index++) stale_fill(entries[index], "after reset");

    send(valid);
    wait_quiet("first miss");
    send(valid);
    wait_quiet("hit on the first miss");
    /* verilator unroll_disable */
    foreach (entries[index]) stale_fill(entries[index], "free entry beside a valid sector");
    send(valid);
    wait_quiet("valid sector after stale fills");

    fill_hold = 1;
    send(pending);
    wait_l2_requests(2, "pending sector");
    send(pending);
    wait (send_queue.size() == 0);
    wait_cycles(20);
    /* verilator unroll_disable */
    foreach (entries[index]) if (!entry_sent[entries[index]]) stale_fill(entries[index], "free entry beside a pending sector");
    fill_hold = 0;
    wait_quiet("pending sector after stale fills");

    // two in a row, then a new miss and every sector again
    fill_queue.push_back('{entry: 3'(entries[0]), own: 1'b0});
    fill_queue.push_back('{entry: 3'(entries[1]), own: 1'b0});
    wait (fill_queue.size() == 0);
    wait_cycles(PULSE_WAIT);
    check_pulses("two stale fills in a row");
    send(later);
    send(pending);
    send(valid);
    wait_quiet("new miss after stale fills");
  endtask

  // The L2 side withholds its credits, so two misses leave and the rest stay allocated in
  // the bank. Every entry but those two gets a stale fill, before and after a second lookup
  // of a waiting sector and a new miss.
  task automatic run_unsent_entry();
    address_t list[$];
    address_t added;
    for (int index = 0; index < 4; index++) list.push_back(address_of(70, 2 * index + 1, random_range(0, 3)));
    added = address_of(71, 12, random_range(0, 3));
    credit_hold = 1;
    fill_hold = 1;
    foreach (list[index]) send(list[index]);
    wait_l2_requests(2, "two misses with the bank's credits");
    wait (send_queue.size() == 0);
    wait_cycles(20);
    if (l2_requests != 2) fail($sformatf("%0d L2 requests sent with 2 credits", l2_requests));

    /* verilator unroll_disable */
    for (int entry = 0; entry < 8; entry++) if (!entry_sent[entry]) stale_fill(entry, "entry not sent");
    send(list[2]);
    send(added);
    wait (send_queue.size() == 0);
    wait_cycles(20);
    /* verilator unroll_disable */
    for (int entry = 0; entry < 8; entry++) if (!entry_sent[entry]) stale_fill(entry, "entry not sent, after a new miss");

    // each request leaves and takes its own fill
    fill_hold = 0;
    credit_hold = 0;
    wait_quiet("misses after their credits");
    foreach (list[index]) send(list[index]);
    send(added);
    wait_quiet("re-read");
  endtask

  // a second fill for entries that were filled and freed, some in the very next cycle
  task automatic run_duplicate_fill();
    address_t list[$];
    int entries[$];
    for (int index = 0; index < 8; index++) list.push_back(address_of(80 + index % 2, index, random_range(0, 3)));
    foreach (list[index]) send(list[index]);
    wait_quiet("eight misses");
    for (int entry = 0; entry < 8; entry++) entries.push_back(entry);
    shuffle(entries);
    /* verilator unroll_disable */
    foreach (entries[index]) stale_fill(entries[index], "duplicate fill");
    foreach (list[index]) send(list[index]);
    wait_quiet("re-read after duplicate fills");

    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++) begin
      address_t next;
      next = address_of(90, 8 + index, random_range(0, 3));
      duplicate_next = 1;
      send(next);
      send(next);
      wait_quiet("duplicate in the next cycle");
      send(next);
      wait_quiet("re-read after a duplicate in the next cycle");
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
    $display("bank fill test %s seed %0d stepping %s period %.3f ns", test_name, seed, stepping, period);
    for (int entry = 0; entry < 8; entry++) begin
      entry_sent[entry] = 0;
      entry_queued[entry] = 0;
      entry_addr[entry] = '0;
      entry_due[entry] = 0;
    end

    fork
      forever begin
        #(period / 2.0);
        core_clk = ~core_clk;
      end
    join_none

    // the reset is synchronous and registered once inside
    repeat (10) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    checking = 1;

    case (test_name)
      "free_entry", "unsent_entry", "duplicate_fill", "sent_entry": started = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_now();
      end
    endcase
  end

  task automatic end_run();
    wait_quiet("end of run");
    if (outcome_queue.size() != 0) fail($sformatf("%0d lookups never counted", outcome_queue.size()));
    finish_now();
  endtask

  initial begin
    wait (started);
    if (test_name == "free_entry") begin
      run_free_entry();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "unsent_entry") begin
      run_unsent_entry();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "duplicate_fill") begin
      run_duplicate_fill();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "sent_entry") begin
      run_sent_entry();
      end_run();
    end
  end

endmodule
