`timescale 1ns/1ps

module tex_bank_shared_port_tb;

  typedef logic [32:0] address_t;

  typedef struct packed {
    address_t    addr;
    logic [15:0] mask;
    logic [3:0]  quad;
  } request_t;

  localparam int MAX_FAILS = 10;
  localparam int PHASES = 4;
  localparam int QUADS_PER_PHASE = 400;
  localparam int MISS_PERCENT = 30;
  localparam int REQUEST_CREDITS = 8;
  localparam int QUADS_IN_FLIGHT = 16;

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

  function automatic logic [255:0] sector_data(address_t addr);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      logic [63:0] mix;
      mix = {26'd0, addr, 3'(word), 2'd3} * 64'hbf58_476d_1ce4_e5b9;
      mix = mix ^ (mix >> 31);
      data[32*word +: 32] = mix[31:0] ^ mix[63:32];
    end
    return data;
  endfunction

  // stimulus
  // The whole stimulus is drawn before reset, so both RTL trees get the same requests, gaps
  // and L2 delays whatever their timing. A phase uses four tags per set, so no line is
  // replaced and every lookup outcome is known when the request is drawn.
  request_t    stimulus[$];
  int unsigned stimulus_quad[$];
  int unsigned stimulus_gap[$];
  bit          stimulus_miss[$];
  int unsigned phase_end[$];
  int unsigned fill_delay[$];
  int unsigned credit_delay[$];
  int unsigned quads = 0;
  int unsigned planned_misses = 0;

  function automatic void draw_stimulus();
    for (int part = 0; part < PHASES; part++) begin
      address_t absent[$];
      address_t present[$];
      for (int tag = 0; tag < 4; tag++)
        for (int index = 0; index < 64; index++) absent.push_back({27'(8 * part + 2 * tag + 1), 6'(index)});

      for (int quad = 0; quad < QUADS_PER_PHASE; quad++) begin
        address_t chosen[$];
        int sectors;
        sectors = (random_range(0, 99) < 60) ? 1 : random_range(2, 4);
        for (int sector = 0; sector < sectors; sector++) begin
          request_t request;
          bit miss;
          bit taken;
          int pick;
          miss = present.size() == 0 || (absent.size() != 0 && random_range(0, 99) < MISS_PERCENT);
          if (miss) begin
            pick = random_range(0, absent.size() - 1);
            request.addr = absent[pick];
            absent.delete(pick);
            present.push_back(request.addr);
          end else begin
            pick = random_range(0, present.size() - 1);
            request.addr = present[pick];
          end

          // the sectors of one quad are unique
          taken = 0;
          foreach (chosen[i]) if (chosen[i] == request.addr) taken = 1;
          if (taken) continue;
          chosen.push_back(request.addr);

          request.mask = 16'(random32()) | 16'd1;
          request.quad = 4'(quads);
          stimulus.push_back(request);
          stimulus_quad.push_back(quads);
          stimulus_miss.push_back(miss);
          stimulus_gap.push_back(random_range(0, 99) < 80 ? 0 : random_range(1, 3));
          if (miss) begin
            fill_delay.push_back(32'(random_range(4, 40)));
            credit_delay.push_back(32'(random_range(1, 4)));
            planned_misses++;
          end
        end
        quads++;
      end
      phase_end.push_back(stimulus.size());
    end
  endfunction

  // bench state
  int unsigned cycle = 0;
  int fail_count = 0;
  bit finishing = 0;
  bit running = 0;

  int unsigned credits = REQUEST_CREDITS;
  int unsigned next_request = 0;
  int unsigned next_send_cycle = 0;
  int unsigned phase = 0;
  int unsigned sent_queue[$];
  bit outcome_queue[$];
  address_t l2_expect[$];
  bit entry_busy [8];
  address_t entry_addr [8];
  int unsigned entry_due [8];
  int unsigned entry_order [8];
  int unsigned credit_due[$];
  int unsigned misses_sent = 0;
  int unsigned responses = 0;
  int unsigned hits = 0;
  int unsigned fills = 0;
  int unsigned first_send_cycle = 0;
  int unsigned last_response_cycle = 0;

  function automatic void finish_now();
    if (finishing) return;
    finishing = 1;
    if (outcome_queue.size() != 0 || fills != planned_misses)
      fail($sformatf("%0d lookups without an event, %0d fills of %0d planned", outcome_queue.size(), fills, planned_misses));
    if (fail_count == 0 && responses == stimulus.size()) begin
      $display("shared port run: %0d cycles, %0d quads, %0d requests, %0d hits, %0d fills",
               last_response_cycle - first_send_cycle + 1, quads, stimulus.size(), hits, fills);
      $display("BENCH PASS");
      $finish;
    end else begin
      if (fail_count == 0) $display("BENCH FAIL: cycle %0d: %0d of %0d requests answered", cycle, responses, stimulus.size());
      $fatal(1, "%0d checks failed", fail_count);
    end
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    fail_count++;
    if (fail_count >= MAX_FAILS) finish_now();
  endfunction

  // checks at the ports
  // responses leave in request order, each with its request's sector, mask and quad tag
  function automatic void take_response();
    request_t request;
    if (sent_queue.size() == 0) begin
      fail("response with no request in the bank");
      return;
    end
    request = stimulus[sent_queue.pop_front()];
    if (resp_data !== sector_data(request.addr) || resp_mask !== request.mask || resp_quad !== request.quad)
      fail($sformatf("response for %h: data %s, mask %h quad %0d, expected mask %h quad %0d", request.addr,
                     resp_data === sector_data(request.addr) ? "right" : "wrong", resp_mask, resp_quad, request.mask,
                     request.quad));
    responses++;
    last_response_cycle = cycle;
  endfunction

  function automatic void take_event(bit miss);
    if (outcome_queue.size() == 0) begin
      fail($sformatf("%s event with no request waiting for its lookup", miss ? "miss" : "hit"));
      return;
    end
    if (outcome_queue.pop_front() != miss) fail($sformatf("lookup counted as a %s, expected a %s", miss ? "miss" : "hit",
                                                         miss ? "hit" : "miss"));
    if (!miss) hits++;
  endfunction

  // requests of one bank leave for L2 in the order of their lookups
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
    entry_due[entry] = cycle + fill_delay[misses_sent];
    entry_order[entry] = misses_sent;
    credit_due.push_back(cycle + credit_delay[misses_sent]);
    misses_sent++;
  endfunction

  function automatic bit bank_empty();
    for (int entry = 0; entry < 8; entry++) if (entry_busy[entry]) return 0;
    return sent_queue.size() == 0 && l2_expect.size() == 0;
  endfunction

  function automatic int unsigned next_quad();
    return (next_request < stimulus.size()) ? stimulus_quad[next_request] : quads;
  endfunction

  // drivers
  function automatic void send_request();
    request_t request;
    request = stimulus[next_request];
    sent_queue.push_back(next_request);
    outcome_queue.push_back(stimulus_miss[next_request]);
    if (stimulus_miss[next_request]) l2_expect.push_back(request.addr);
    if (next_request == 0) first_send_cycle = cycle + 1;
    credits--;
    req_valid <= 1'b1;
    req_addr <= request.addr;
    req_mask <= request.mask;
    req_quad <= request.quad;
    next_request++;
    if (next_request < stimulus.size()) next_send_cycle = cycle + 1 + stimulus_gap[next_request];
  endfunction

  // A request leaves as soon as it has a credit, its gap has passed and its quad is within
  // 16 of the oldest quad in the bank. Of the fills that are due, the oldest miss's goes first.
  function automatic void drive();
    int chosen;
    bit can_send;
    req_valid <= 1'b0;
    req_addr <= address_t'({random32(), random32()});
    fill_valid <= 1'b0;
    l2_credit <= 1'b0;
    invalidate <= 1'b0;
    if (!running) return;

    // invalidate between phases, sent only while the bank is idle
    if (next_request == phase_end[phase] && next_request < stimulus.size() && bank_empty() && idle === 1'b1) begin
      invalidate <= 1'b1;
      next_send_cycle = cycle + 3;
      phase++;
    end

    can_send = next_request < stimulus.size() && next_request < phase_end[phase] && credits > 0 &&
               cycle >= next_send_cycle;
    if (can_send && sent_queue.size() != 0) can_send = stimulus_quad[next_request] - stimulus_quad[sent_queue[0]] < QUADS_IN_FLIGHT;
    if (can_send) send_request();
    window_head <= (sent_queue.size() != 0) ? stimulus[sent_queue[0]].quad : 4'(next_quad());

    chosen = -1;
    for (int entry = 0; entry < 8; entry++)
      if (entry_busy[entry] && entry_due[entry] <= cycle && (chosen < 0 || entry_order[entry] < entry_order[chosen])) chosen = entry;
    if (chosen >= 0) begin
      fill_valid <= 1'b1;
      fill_entry <= 3'(chosen);
      fill_data <= sector_data(entry_addr[chosen]);
      entry_busy[chosen] = 0;
      fills++;
    end
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      l2_credit <= 1'b1;
      void'(credit_due.pop_front());
    end
  endfunction

  always @(posedge core_clk) begin
    sample();
  end

  function automatic void sample();
    cycle++;
    if (running) begin
      if (req_credit === 1'b1) credits++;
      if (credits > REQUEST_CREDITS) fail($sformatf("%0d request credits returned, at most %0d exist", credits, REQUEST_CREDITS));
      if (hit_event === 1'b1 && miss_event === 1'b1) fail("hit and miss events in one cycle");
      if (hit_event === 1'b1) take_event(0);
      if (miss_event === 1'b1) take_event(1);
      if (l2_valid === 1'b1) take_l2_request();
      if (resp_valid === 1'b1) take_response();
      if ($isunknown({req_credit, resp_valid, l2_valid, hit_event, miss_event, fill_unexpected, idle}))
        fail("unknown control output");
      if (fill_unexpected === 1'b1) fail("a fill was reported unexpected");
      if (responses == stimulus.size()) finish_now();
    end
    drive();
  endfunction

  initial begin
    string period_text;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", period_text)) period = period_text.atoreal();
    random_state = random_state ^ {32'(seed), ~32'(seed)};
    void'(random32());
    draw_stimulus();
    $display("shared port test seed %0d period %.3f ns: %0d requests, %0d misses planned", seed, period, stimulus.size(),
             planned_misses);

    fork
      forever begin
        #(period / 2.0);
        core_clk = ~core_clk;
      end
    join_none

    repeat (8) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    running = 1;
  end

  initial begin
    #(200000.0 * period);
    fail("watchdog: the run is longer than 200000 cycles");
    finish_now();
  end

endmodule
