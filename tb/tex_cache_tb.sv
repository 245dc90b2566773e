`timescale 1ns/1ps
`include "tex_defines.svh"

module tex_cache_tb;

  typedef logic [34:0] sector_t;
  typedef sector_t sector_list_t [$];

  typedef struct packed {
    logic [559:0] sector;
    logic [47:0]  word;
  } quad_t;

  typedef struct packed {
    quad_t       quad;
    logic [31:0] number;
    logic [31:0] accepted;
    logic [7:0]  gen_low;
    logic        measured;
    logic        exact;
  } record_t;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        ack;
    logic [11:0] addr;
    logic [31:0] data;
  } packet_t;

  localparam logic [6:0] NODE_ID = 7'h2d;
  localparam int CONTROL = 0;
  localparam int STATUS = 1;
  localparam int QUADS = 2;
  localparam int HITS = 3;
  localparam int MISSES = 4;
  localparam int MAX_FAILS = 10;
  localparam int STALL_LIMIT = 3000;
  localparam int REPLAY_ENTRIES = `TEX_REPLAY_ENTRIES;
  localparam int REPLAY_FULL = 3;
  localparam int FILL_EDGES = 4;

  // run settings
  string test_name = "workload";
  string stepping = "A0";
  int unsigned seed = 1;
  real core_period = 1.0;
  real ring_period = 10.01;
  real ring_phase = 3.737;
  int unsigned cycle_limit = 100000;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_mode = 1'b0;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [559:0] req_sector = '0;
  logic [47:0]  req_word = '0;
  logic         texel_valid;
  logic [511:0] texel_data;

  logic         l2_req_valid;
  logic [34:0]  l2_req_sector;
  logic [4:0]   l2_req_id;
  logic         l2_credit_q = 1'b0;
  logic         l2_fill_valid_q = 1'b0;
  logic [4:0]   l2_fill_id = '0;
  logic [255:0] l2_fill_data = '0;

  // the L2 side is reset together with the core
  wire l2_req_credit = l2_credit_q & core_rst_n;
  wire l2_fill_valid = l2_fill_valid_q & core_rst_n;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_ack = 1'b0;
  logic [11:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [11:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [22:0]  scan_out;

  tex_cache dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_sector    (req_sector),
    .req_word      (req_word),
    .texel_valid   (texel_valid),
    .texel_data    (texel_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_sector (l2_req_sector),
    .l2_req_id     (l2_req_id),
    .l2_req_credit (l2_req_credit),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_data  (l2_fill_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_write (ring_in_write),
    .ring_in_ack   (ring_in_ack),
    .ring_in_addr  (ring_in_addr),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack  (ring_out_ack),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data),
    .ring_node_id  (NODE_ID),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (23'd0),
    .scan_out      (scan_out)
  );

  // random numbers
  // the bench keeps its generator to itself, so every simulator sees the same stimulus
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // memory contents
  function automatic logic [31:0] texel_word(sector_t sector, logic [2:0] word, logic [7:0] generation);
    logic [63:0] mix;
    mix = {18'd0, sector, word, generation} ^ 64'h5851_f42d_4c95_7f2d;
    mix = mix * 64'h9e37_79b9_7f4a_7c15;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hbf58_476d_1ce4_e5b9;
    mix = mix ^ (mix >> 32);
    return mix[31:0];
  endfunction

  function automatic logic [255:0] sector_data(sector_t sector, logic [7:0] generation);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) data[32*word +: 32] = texel_word(sector, 3'(word), generation);
    return data;
  endfunction

  function automatic sector_t sector_of(int tag, int set, int bank, int part);
    return {27'(tag), 4'(set), 2'(bank), 2'(part)};
  endfunction

  // every listed sector lands on at least one slot, the rest are drawn from the list
  function automatic quad_t make_quad(sector_t list[$]);
    quad_t quad;
    int order [16];
    int count;
    count = list.size();
    for (int slot = 0; slot < 16; slot++) order[slot] = slot;
    for (int slot = 15; slot > 0; slot--) begin
      int other;
      int keep;
      other = random_range(0, slot);
      keep = order[slot];
      order[slot] = order[other];
      order[other] = keep;
    end
    for (int slot = 0; slot < 16; slot++) begin
      int pick;
      pick = (order[slot] < count) ? order[slot] : random_range(0, count - 1);
      quad.sector[35*slot +: 35] = list[pick];
      quad.word[3*slot +: 3] = 3'(random_range(0, 7));
    end
    return quad;
  endfunction

  // bench state
  int unsigned cycle = 0;
  int fail_count = 0;
  int core_edges = 0;
  int ring_edges = 0;
  bit finishing = 0;
  bit started = 0;

  sector_t send_sectors[$];
  int      send_counts[$];
  quad_t   held_quad;
  bit      driving = 0;
  int      gap_percent = 0;
  bit      background_on = 0;
  sector_t background_pool[$];
  int      background_sectors = 4;

  record_t expect_queue[$];
  int unsigned quads_accepted = 0;
  int unsigned last_accepted = 0;
  int unsigned groups_received = 0;
  int unsigned groups_since_reset = 0;
  int unsigned quads_lost = 0;
  int unsigned lookups_since_reset = 0;
  int unsigned last_progress = 0;
  int unsigned last_take = 0;
  int unsigned last_group_cycle = 0;
  int          inflight_sectors [sector_t];
  sector_t     lookup_sector [4][$];
  int unsigned lookup_quad [4][$];

  // lookups expected to miss while no line can be evicted
  bit          touched [sector_t];
  bit          line_seen [logic [32:0]];
  int          line_count [logic [5:0]];
  int unsigned distinct_since_reset = 0;
  bit          miss_count_exact = 1;
  bit          no_eviction = 1;
  bit          fetch_check = 1;
  bit          fetched [sector_t];

  // generations of the L2 contents
  logic [7:0] mem_gen = 8'd0;
  logic [7:0] gen_floor = 8'd0;

  // throughput and latency
  bit          measure_on = 0;
  int unsigned measured_count = 0;
  int unsigned measured_first = 0;
  int unsigned measured_last = 0;
  int unsigned latency_max = 0;
  int unsigned latency_min = 0;
  bit          exact_on = 0;
  int unsigned exact_count = 0;
  int unsigned exact_misses = 0;
  bit          span_armed = 0;
  int unsigned span_start = 0;

  // invalidation window
  bit busy_window = 0;
  bit ready_in_window = 0;

  // L2 model
  int          l2_depth = 6;
  int          l2_delay_min = 8;
  int          l2_delay_max = 40;
  int          credit_avail = 0;
  int          credit_owed = 0;
  bit          l2_hold = 0;
  bit          l2_credit_hold = 0;
  bit          out_valid [32];
  sector_t     out_sector [32];
  int unsigned out_due [32];
  bit          outstanding [sector_t];
  bit          slow_enable = 0;
  sector_t     slow_sector = '0;
  int          slow_delay = 200;
  int unsigned l2_requests_since_reset = 0;
  int unsigned l2_requests_total = 0;
  int          l2_seen [sector_t];
  logic [31:0] hits_mark = '0;
  logic [31:0] misses_mark = '0;
  bit          inject_pending = 0;
  logic [4:0]  inject_id = '0;

  // L2 buffer slots, which are freed apart from the fill-table ids
  bit          out_slot [32];
  int          slots_kept = 0;
  bit          credit_at_take = 0;
  bit          slot_kept [sector_t];
  bit          fill_held [sector_t];
  int          l2_id_of [sector_t];
  int unsigned l2_cycle_of [sector_t];
  int unsigned fill_cycle_of [sector_t];

  // ring master
  packet_t ring_send = '0;
  bit      ring_send_request = 0;
  bit      ring_busy = 0;
  bit      ring_done = 0;
  bit      ring_lost = 0;
  bit      ring_sent = 0;
  packet_t ring_reply = '0;
  bit      ring_value_ok = 1;
  bit      ring_zero_ok = 0;
  packet_t own_packet = '0;
  bit      holding = 0;
  int      held_cycles = 0;
  real     taken_time = 0.0;
  int unsigned taken_groups = 0;
  packet_t previous_in = '0;
  bit      forward_waiting = 0;
  real     reset_start[$];
  real     reset_end[$];
  packet_t reset_packet = '0;
  bit      reset_packet_on = 0;
  bit      sent_last_edge = 0;

  // STATUS.REPLAY_FULL in A1: known clear, known set, or unknown after traffic that may fill the replay queue
  bit          replay_known = 1;
  bit          replay_set = 0;
  int unsigned replay_settle = 0;
  real         last_take_time = 0.0;

  // failures and the end of a run
  function automatic void finish_now();
    if (finishing) return;
    finishing = 1;
    $display("quads accepted %0d, groups %0d, lost in resets %0d, L2 requests %0d", quads_accepted, groups_received, quads_lost,
             l2_requests_total);
    if (fail_count == 0 && quads_accepted > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      if (fail_count == 0) $display("BENCH FAIL: cycle %0d: the run accepted no quad", cycle);
      $fatal(1, "%0d checks failed", fail_count);
    end
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    fail_count++;
    if (fail_count >= MAX_FAILS) finish_now();
  endfunction

  function automatic int l2_outstanding();
    return outstanding.size();
  endfunction

  // scoreboard
  function automatic bit word_matches(sector_t sector, logic [2:0] word, logic [31:0] got, logic [7:0] low, logic [7:0] high);
    for (int generation = int'(low); generation <= int'(high); generation++)
      if (texel_word(sector, word, 8'(generation)) == got) return 1;
    return 0;
  endfunction

  function automatic void unique_of(quad_t quad, ref sector_t list[$]);
    list.delete();
    for (int slot = 0; slot < 16; slot++) begin
      sector_t sector;
      bit seen;
      sector = quad.sector[35*slot +: 35];
      seen = 0;
      foreach (list[index]) if (list[index] == sector) seen = 1;
      if (!seen) list.push_back(sector);
    end
  endfunction

  // A quad taken alone with more sectors in one bank than the replay queue holds
  // after its first issue fills the queue. Quads with one sector per bank, at
  // most 8 in flight, never wait for a credit and so never use the queue.
  function automatic void replay_after_take(sector_t list[$]);
    int per_bank [4];
    int most;
    if (stepping != "A1") return;
    per_bank = '{0, 0, 0, 0};
    most = 0;
    foreach (list[index]) begin
      per_bank[list[index][3:2]]++;
      if (per_bank[list[index][3:2]] > most) most = per_bank[list[index][3:2]];
    end
    if (most > REPLAY_ENTRIES && expect_queue.size() == 1) begin
      replay_known = 1;
      replay_set = 1;
      replay_settle = cycle + FILL_EDGES + 2;
    end else if ((most > 1 || expect_queue.size() > 8) && !(replay_known && replay_set)) begin
      replay_known = 0;
    end
  endfunction

  function automatic void take_quad(quad_t quad);
    record_t record;
    sector_t list[$];
    record.quad = quad;
    record.number = quads_accepted;
    record.accepted = cycle;
    last_accepted = cycle;
    record.gen_low = gen_floor;
    record.measured = measure_on;
    record.exact = exact_on;
    expect_queue.push_back(record);
    quads_accepted++;
    if (span_armed) begin
      span_start = cycle;
      span_armed = 0;
    end
    if (expect_queue.size() > 16) fail($sformatf("%0d quads in flight, at most 16 are allowed", expect_queue.size()));
    unique_of(quad, list);
    last_take_time = $realtime;
    replay_after_take(list);
    lookups_since_reset += list.size();
    foreach (list[index]) begin
      sector_t sector;
      sector = list[index];
      lookup_sector[sector[3:2]].push_back(sector);
      lookup_quad[sector[3:2]].push_back(record.number);
      if (inflight_sectors.exists(sector)) inflight_sectors[sector]++;
      else inflight_sectors[sector] = 1;
      if (!touched.exists(sector)) begin
        touched[sector] = 1;
        distinct_since_reset++;
        if (!line_seen.exists(sector[34:2])) begin
          logic [5:0] set_key;
          set_key = {sector[3:2], sector[7:4]};
          line_seen[sector[34:2]] = 1;
          if (line_count.exists(set_key)) line_count[set_key]++;
          else line_count[set_key] = 1;
          if (line_count[set_key] > 4) begin
            no_eviction = 0;
            miss_count_exact = 0;
          end
        end
      end
    end
  endfunction

  function automatic void take_group();
    record_t record;
    sector_t list[$];
    int bad;
    int unsigned latency;
    if (expect_queue.size() == 0) begin
      fail("texel group with no quad in flight");
      return;
    end
    record = expect_queue.pop_front();
    bad = 0;
    for (int slot = 0; slot < 16; slot++) begin
      sector_t sector;
      logic [2:0] word;
      logic [31:0] got;
      sector = record.quad.sector[35*slot +: 35];
      word = record.quad.word[3*slot +: 3];
      got = texel_data[32*slot +: 32];
      if (!word_matches(sector, word, got, record.gen_low, mem_gen)) begin
        if (bad < 2)
          fail($sformatf("group %0d (quad accepted at cycle %0d) slot %0d: sector %h word %0d reads %h, expected %h (generation %0d to %0d)",
                         groups_received, record.accepted, slot, sector, word, got, texel_word(sector, word, mem_gen), record.gen_low,
                         mem_gen));
        bad++;
      end
    end
    unique_of(record.quad, list);
    foreach (list[index]) begin
      if (inflight_sectors.exists(list[index])) begin
        inflight_sectors[list[index]]--;
        if (inflight_sectors[list[index]] == 0) inflight_sectors.delete(list[index]);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      while (lookup_quad[bank].size() != 0 && lookup_quad[bank][0] <= record.number) begin
        void'(lookup_quad[bank].pop_front());
        void'(lookup_sector[bank].pop_front());
      end
    end
    groups_received++;
    groups_since_reset++;
    last_group_cycle = cycle;
    latency = cycle - record.accepted;
    if (record.exact) begin
      exact_count++;
      if (latency != 11) begin
        if (exact_misses < 3)
          fail($sformatf("conflict-free hit quad accepted at cycle %0d took %0d cycles, expected 11", record.accepted, latency));
        exact_misses++;
      end
    end
    if (record.measured) begin
      if (measured_count == 0) begin
        measured_first = cycle;
        latency_min = latency;
      end
      measured_last = cycle;
      measured_count++;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    end
  endfunction

  // L2 request port
  function automatic void take_l2_request();
    int id;
    sector_t sector;
    int delay;
    bit found;
    id = int'(l2_req_id);
    sector = l2_req_sector;
    if (credit_avail <= 0) fail($sformatf("L2 request for sector %h (id %0d) sent without a credit", sector, id));
    credit_avail--;
    if (l2_req_id[4:3] != sector[3:2]) fail($sformatf("L2 request id %0d names bank %0d for sector %h of bank %0d", id, l2_req_id[4:3], sector,
                                                      sector[3:2]));
    if (out_valid[id]) fail($sformatf("L2 request id %0d reused while outstanding (sector %h, outstanding for %h)", id, sector, out_sector[id]));
    if (outstanding.exists(sector)) fail($sformatf("sector %h requested from L2 while already outstanding", sector));
    if (!inflight_sectors.exists(sector)) fail($sformatf("L2 request for sector %h, which no quad in flight needs", sector));

    // a bank's requests follow its lookups, which come in quad order and texel order
    found = 0;
    while (!found && lookup_sector[sector[3:2]].size() != 0) begin
      found = lookup_sector[sector[3:2]].pop_front() == sector;
      void'(lookup_quad[sector[3:2]].pop_front());
    end
    if (!found) fail($sformatf("L2 request for sector %h out of bank %0d's lookup order", sector, sector[3:2]));
    if (no_eviction && fetch_check && fetched.exists(sector)) fail($sformatf("sector %h fetched from L2 a second time", sector));
    fetched[sector] = 1;
    delay = (slow_enable && sector == slow_sector) ? slow_delay : random_range(l2_delay_min, l2_delay_max);
    if (fill_held.exists(sector)) delay = 0;
    out_valid[id] = 1;
    out_sector[id] = sector;
    out_due[id] = cycle + 32'(delay);
    outstanding[sector] = 1;
    l2_id_of[sector] = id;
    l2_cycle_of[sector] = cycle;

    // the slot is freed now or at the fill, and the test may keep it past the fill
    out_slot[id] = !credit_at_take;
    if (credit_at_take) credit_owed++;
    if (l2_seen.exists(sector)) l2_seen[sector]++;
    else l2_seen[sector] = 1;
    l2_requests_since_reset++;
    l2_requests_total++;
  endfunction

  function automatic void drive_l2();
    int chosen;
    int due;
    l2_fill_valid_q <= 1'b0;
    l2_fill_id <= 5'(random32());
    l2_fill_data <= {8{random32()}};
    if (core_rst_n) begin
      chosen = -1;
      due = 0;
      if (!l2_hold) begin
        for (int id = 0; id < 32; id++) begin
          if (out_valid[id] && out_due[id] <= cycle && !fill_held.exists(out_sector[id])) begin
            due++;
            if (random_range(1, due) == 1) chosen = id;
          end
        end
      end
      if (inject_pending) begin
        l2_fill_valid_q <= 1'b1;
        l2_fill_id <= inject_id;
        inject_pending = 0;
      end else if (chosen >= 0) begin
        l2_fill_valid_q <= 1'b1;
        l2_fill_id <= 5'(chosen);
        l2_fill_data <= sector_data(out_sector[chosen], mem_gen);
        out_valid[chosen] = 0;
        outstanding.delete(out_sector[chosen]);
        fill_cycle_of[out_sector[chosen]] = cycle + 1;
        if (out_slot[chosen]) begin
          if (slot_kept.exists(out_sector[chosen])) slots_kept++;
          else credit_owed++;
        end
        out_slot[chosen] = 0;
      end
    end
    l2_credit_q <= 1'b0;
    if (core_rst_n && core_edges >= 4 && credit_owed > 0 && !l2_credit_hold) begin
      l2_credit_q <= 1'b1;
      credit_owed--;
    end
  endfunction

  // request driver
  // quads are built here only, from the sector lists that the tests send
  function automatic void send(sector_list_t list);
    foreach (list[index]) send_sectors.push_back(list[index]);
    send_counts.push_back(list.size());
  endfunction

  function automatic void send_one(sector_t sector);
    send_sectors.push_back(sector);
    send_counts.push_back(1);
  endfunction

  function automatic void drive_request();
    if (!driving) begin
      if (send_counts.size() == 0 && background_on) begin
        sector_t list[$];
        for (int index = random_range(1, background_sectors); index > 0; index--)
          list.push_back(background_pool[random_range(0, background_pool.size() - 1)]);
        send(list);
      end
      if (send_counts.size() != 0 && random_range(0, 99) >= gap_percent) begin
        sector_t list[$];
        for (int count = send_counts.pop_front(); count > 0; count--) list.push_back(send_sectors.pop_front());
        held_quad = make_quad(list);
        driving = 1;
      end
    end
    req_valid <= driving;
    if (driving) begin
      req_sector <= held_quad.sector;
      req_word <= held_quad.word;
    end else begin
      logic [575:0] noise;
      for (int index = 0; index < 18; index++) noise[32*index +: 32] = random32();
      req_sector <= noise[559:0];
      req_word <= noise[575:528];
    end
  endfunction

  // core clock domain
  always @(posedge core_clk) begin
    bit request_seen;
    cycle++;
    if (!core_rst_n) core_edges = 0;
    else if (core_edges < 1000) core_edges++;

    if (!core_rst_n && (req_ready || texel_valid || l2_req_valid))
      fail($sformatf("port active in core reset: req_ready %b texel_valid %b l2_req_valid %b", req_ready, texel_valid, l2_req_valid));
    if (!ring_rst_n && ring_out_valid) fail("ring_out_valid high in ring reset");
    if (core_rst_n && core_edges <= 5 && req_ready) fail($sformatf("req_ready high in the cycle before release edge %0d", core_edges));
    if (core_rst_n && core_edges > 8 && $isunknown({req_ready, texel_valid, l2_req_valid}))
      fail($sformatf("unknown control output: req_ready %b texel_valid %b l2_req_valid %b", req_ready, texel_valid, l2_req_valid));

    // texel port
    if (texel_valid && core_rst_n) take_group();

    // request port
    if (busy_window && core_rst_n && req_ready) ready_in_window = 1;
    if (!driving || !core_rst_n) last_take = cycle;
    if (driving && req_ready && core_rst_n) begin
      last_take = cycle;
      take_quad(held_quad);
      driving = 0;
    end
    drive_request();

    // L2 ports
    request_seen = l2_req_valid && core_rst_n;
    if (request_seen) take_l2_request();
    if (l2_req_credit) begin
      if (credit_avail >= 31 && !request_seen) credit_avail = 31;
      else credit_avail++;
    end
    drive_l2();

    // watchdogs
    if (expect_queue.size() == 0 || (texel_valid && core_rst_n)) last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no texel group for %0d cycles with %0d quads in flight", STALL_LIMIT, expect_queue.size()));
      finish_now();
    end
    if (cycle - last_take > STALL_LIMIT) begin
      fail($sformatf("a quad offered for %0d cycles was not taken", STALL_LIMIT));
      finish_now();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run is longer than %0d cycles", cycle_limit));
      finish_now();
    end
  end

  // ring clock domain
  // a packet taken at edge a comes back after edge f, and its data depends on core resets near that window
  function automatic bit core_low_in(real from, real to);
    foreach (reset_start[index]) if (reset_start[index] <= to && reset_end[index] >= from) return 1;
    return 0;
  endfunction

  function automatic bit core_low_throughout(real from, real to);
    foreach (reset_start[index]) if (reset_start[index] <= from && reset_end[index] >= to) return 1;
    return 0;
  endfunction

  function automatic void ring_lose();
    holding = 0;
    forward_waiting = 0;
    if (ring_busy && !ring_send_request) begin
      ring_lost = 1;
      ring_busy = 0;
      ring_done = 1;
    end
  endfunction

  function automatic void take_reply(packet_t reply);
    real edge_f;
    edge_f = $realtime - ring_period;
    holding = 0;
    ring_value_ok = !core_low_in(taken_time, edge_f - 3.0 * ring_period);
    ring_zero_ok = core_low_in(taken_time - 3.0 * ring_period, edge_f);
    if (!reply.ack || reply.write != own_packet.write || reply.addr != own_packet.addr)
      fail($sformatf("ring reply %h to packet %h", reply, own_packet));
    if (core_low_throughout(taken_time - 3.0 * ring_period, taken_time) && held_cycles != 0)
      fail($sformatf("packet taken in core reset answered after %0d ring cycles, expected at once", held_cycles));
    if (!ring_zero_ok && held_cycles != 6 && held_cycles != 7)
      fail($sformatf("packet answered after %0d ring cycles, expected 6 or 7", held_cycles));
    if (own_packet.write && !(reply.data == own_packet.data && ring_value_ok) && !(reply.data == 0 && ring_zero_ok))
      fail($sformatf("ring write reply data %h, written %h", reply.data, own_packet.data));
    ring_reply = reply;
    if (ring_busy) begin
      ring_busy = 0;
      ring_done = 1;
    end
  endfunction

  always @(posedge ring_clk) begin
    packet_t seen_in;
    packet_t seen_out;
    seen_in = {ring_in_valid, ring_in_write, ring_in_ack, ring_in_addr, ring_in_data};
    seen_out = {ring_out_valid, ring_out_write, ring_out_ack, ring_out_addr, ring_out_data};
    if (!ring_rst_n) ring_edges = 0;
    else if (ring_edges < 1000) ring_edges++;

    if (!ring_rst_n) begin
      if (seen_out.valid) fail("ring_out_valid high in ring reset");
      ring_lose();
    end else if (holding) begin
      if (seen_out.valid) begin
        take_reply(seen_out);
      end else begin
        held_cycles++;
        if (held_cycles > 7) begin
          fail($sformatf("no ring reply to packet %h in 7 ring cycles", own_packet));
          ring_lose();
        end
      end
    end else if (ring_edges >= 4) begin
      // every field follows one ring cycle later while the node holds nothing
      if (seen_out !== previous_in) fail($sformatf("ring_out %h one ring cycle after ring_in %h", seen_out, previous_in));
      if (forward_waiting) begin
        forward_waiting = 0;
        if (ring_busy) begin
          ring_reply = seen_out;
          ring_busy = 0;
          ring_done = 1;
        end
      end
    end
    previous_in = seen_in;

    // what the node took at this edge
    if (ring_rst_n && sent_last_edge) begin
      if (seen_in.addr[11:5] != NODE_ID) begin
        forward_waiting = 1;
      end else begin
        holding = 1;
        own_packet = seen_in;
        held_cycles = 0;
        taken_time = $realtime;
        taken_groups = groups_since_reset;
      end
    end

    // next packet, at the earliest in the third ring cycle after reset
    sent_last_edge = 0;
    if (ring_send_request && ring_rst_n && ring_edges >= 3) begin
      sent_last_edge = 1;
      {ring_in_valid, ring_in_write, ring_in_ack, ring_in_addr, ring_in_data} <= ring_send;
      ring_send_request = 0;
      ring_sent = 1;
      ring_sent_time = $realtime;
    end else if (!ring_rst_n && reset_packet_on) begin
      {ring_in_valid, ring_in_write, ring_in_ack, ring_in_addr, ring_in_data} <= reset_packet;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_write <= random32() % 2 == 1;
      ring_in_ack <= random32() % 2 == 1;
      ring_in_addr <= random32() % 2 == 1 ? {NODE_ID, 5'(random32())} : 12'(random32());
      ring_in_data <= random32();
    end
  end

  // resets
  function automatic void flush_core_state();
    quads_lost += expect_queue.size();
    expect_queue.delete();
    inflight_sectors.delete();
    for (int bank = 0; bank < 4; bank++) begin
      lookup_sector[bank].delete();
      lookup_quad[bank].delete();
    end
    for (int id = 0; id < 32; id++) begin
      out_valid[id] = 0;
      out_slot[id] = 0;
    end
    outstanding.delete();
    slots_kept = 0;
    slot_kept.delete();
    fill_held.delete();
    l2_id_of.delete();
    l2_cycle_of.delete();
    fill_cycle_of.delete();
    l2_seen.delete();
    credit_avail = 0;
    credit_owed = l2_depth;
    inject_pending = 0;
    mem_gen++;
    gen_floor = mem_gen;
    groups_since_reset = 0;
    lookups_since_reset = 0;
    l2_requests_since_reset = 0;
    distinct_since_reset = 0;
    touched.delete();
    fetched.delete();
    line_seen.delete();
    line_count.delete();
    miss_count_exact = 1;
    no_eviction = 1;
    fetch_check = 1;
    busy_window = 0;
    last_progress = cycle;
    replay_known = 1;
    replay_set = 0;
  endfunction

  function automatic real core_reset_length();
    return (64.0 * core_period > 5.0 * ring_period) ? 64.0 * core_period : 5.0 * ring_period;
  endfunction

  function automatic real ring_reset_length();
    return (5.0 * ring_period > 8.0 * core_period) ? 5.0 * ring_period : 8.0 * core_period;
  endfunction

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    reset_start.push_back($realtime);
    reset_end.push_back(1.0e12);
    flush_core_state();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    reset_end[reset_end.size() - 1] = $realtime;
  endtask

  task automatic core_reset_pulse();
    core_reset_assert();
    #(core_reset_length());
    core_reset_release();
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    #(ring_reset_length());
    ring_rst_n = 1'b1;
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_quiet();
    int waited;
    waited = 0;
    forever begin
      @(negedge core_clk);
      if (send_counts.size() == 0 && !driving && expect_queue.size() == 0 && l2_outstanding() == 0) break;
      waited++;
      if (waited > 40000) begin
        fail("traffic did not drain");
        finish_now();
      end
    end
    wait_cycles(8);
  endtask

  // ring master
  task automatic ring_start(packet_t packet);
    busy_window = 0;
    ring_done = 0;
    ring_lost = 0;
    ring_sent = 0;
    ring_send = packet;
    ring_busy = 1;
    ring_send_request = 1;
  endtask

  // the node takes a packet at the ring edge after the one that drove it
  real ring_sent_time = 0.0;

  function automatic real ring_take_edge();
    return ring_sent_time + ring_period;
  endfunction

  task automatic ring_finish(output packet_t reply, output bit lost);
    wait (ring_done);
    reply = ring_reply;
    lost = ring_lost;
  endtask

  function automatic packet_t own_packet_of(bit write, int offset, logic [31:0] data);
    packet_t packet;
    packet.valid = 1'b1;
    packet.write = write;
    packet.ack = 1'b0;
    packet.addr = {NODE_ID, 5'(offset)};
    packet.data = write ? data : random32();
    return packet;
  endfunction

  task automatic ring_access(bit write, int offset, logic [31:0] data, output logic [31:0] result);
    packet_t reply;
    bit lost;
    ring_start(own_packet_of(write, offset, data));
    ring_finish(reply, lost);
    if (lost) fail($sformatf("ring access to offset %0d lost", offset));
    result = reply.data;
  endtask

  task automatic read_value(int offset, output logic [31:0] value);
    ring_access(0, offset, 0, value);
  endtask

  function automatic bit reply_allowed(logic [31:0] value, logic [31:0] expected);
    return (value == expected && ring_value_ok) || (value == 0 && ring_zero_ok);
  endfunction

  task automatic read_check(int offset, logic [31:0] expected);
    logic [31:0] value;
    ring_access(0, offset, 0, value);
    if (!reply_allowed(value, expected)) fail($sformatf("register %0d reads %h, expected %h", offset, value, expected));
  endtask

  task automatic write_reg(int offset, logic [31:0] value);
    logic [31:0] result;
    ring_access(1, offset, value, result);
  endtask

  // STATUS with its other bits as given and REPLAY_FULL as the stepping and the traffic allow
  function automatic bit status_matches(logic [31:0] value, logic [31:0] others);
    if ((value & ~(32'd1 << REPLAY_FULL)) != others) return 0;
    if (stepping == "A0") return !value[REPLAY_FULL];
    if (!replay_known || cycle < replay_settle) return 1;
    return value[REPLAY_FULL] == replay_set;
  endfunction

  task automatic status_check(logic [31:0] others);
    logic [31:0] value;
    ring_access(0, STATUS, 0, value);
    if (!((status_matches(value, others) && ring_value_ok) || (value == 0 && ring_zero_ok)))
      fail($sformatf("STATUS reads %h, expected %h with REPLAY_FULL %s", value, others, stepping == "A0" ? "0 (A0)" :
                     !replay_known ? "either" : replay_set ? "1" : "0"));
  endtask

  // a write of 1 clears REPLAY_FULL, and leaves it unknown while the queue may still be full
  task automatic write_status(logic [31:0] value);
    bit quiet;
    quiet = expect_queue.size() == 0 && !driving && send_counts.size() == 0;
    write_reg(STATUS, value);
    if (value[REPLAY_FULL]) begin
      replay_known = quiet;
      replay_set = 0;
    end
  endtask

  // QUADS counts every group before the edge that took the packet, and maybe some after it
  task automatic read_quads_in_flight();
    logic [31:0] value;
    ring_access(0, QUADS, 0, value);
    if (!((value >= taken_groups && value <= groups_since_reset && ring_value_ok) || (value == 0 && ring_zero_ok)))
      fail($sformatf("QUADS reads %0d, %0d groups had left when the packet was taken and %0d at its reply", value, taken_groups,
                     groups_since_reset));
  endtask

  task automatic ring_foreign();
    packet_t packet;
    packet_t reply;
    bit lost;
    logic [6:0] node;
    node = (random32() % 2 == 1) ? NODE_ID ^ 7'(1 << random_range(0, 6)) : 7'(random32());
    if (node == NODE_ID) node = ~NODE_ID;
    packet.valid = 1'b1;
    packet.write = random32() % 2 == 1;
    packet.ack = random32() % 2 == 1;
    packet.addr = {node, 5'(random32())};
    packet.data = random32();
    ring_start(packet);
    ring_finish(reply, lost);
  endtask

  task automatic check_counters();
    logic [31:0] hits;
    logic [31:0] misses;
    read_check(CONTROL, 0);
    status_check(0);
    read_check(QUADS, groups_since_reset);
    read_value(HITS, hits);
    read_value(MISSES, misses);
    if (hits + misses != lookups_since_reset)
      fail($sformatf("HITS %0d plus MISSES %0d, expected %0d lookups", hits, misses, lookups_since_reset));
    if (misses != l2_requests_since_reset)
      fail($sformatf("MISSES reads %0d, the L2 saw %0d requests", misses, l2_requests_since_reset));
    if (miss_count_exact && misses != distinct_since_reset)
      fail($sformatf("MISSES reads %0d, expected %0d distinct sectors", misses, distinct_since_reset));
  endtask

  // invalidation
  // INVALIDATE reads 1 from its start to its end, so between two reads that see it busy req_ready stays low
  task automatic busy_seen(ref bit previous_busy);
    if (previous_busy && ready_in_window) fail("req_ready high between two reads that found the invalidation busy");
    previous_busy = 1;
    ready_in_window = 0;
    busy_window = 1;
  endtask

  task automatic invalidate(bit expect_busy, bit idle);
    logic [31:0] value;
    int busy_reads;
    bit previous_busy;
    mem_gen++;
    fetch_check = 0;
    write_reg(CONTROL, 1);
    gen_floor = mem_gen;
    busy_reads = 0;
    previous_busy = 0;
    forever begin
      read_value(CONTROL, value);
      if (value == 0) break;
      if (value != 1) begin
        fail($sformatf("CONTROL reads %h", value));
        break;
      end
      busy_seen(previous_busy);
      busy_reads++;
      if (expect_busy && busy_reads == 1) begin
        read_value(STATUS, value);
        if (!status_matches(value, 32'h4)) fail($sformatf("STATUS reads %h during invalidation, expected 4", value));
        else busy_seen(previous_busy);
        write_reg(CONTROL, 1);
      end
      if (busy_reads > 400) begin
        fail("CONTROL.INVALIDATE still 1 after 400 reads");
        break;
      end
    end
    busy_window = 0;
    if (expect_busy && busy_reads < 2) fail($sformatf("CONTROL.INVALIDATE read 1 only %0d times while a fill was held", busy_reads));
    touched.delete();
    fetched.delete();
    fetch_check = 1;
    if (idle) begin
      line_seen.delete();
      line_count.delete();
    end else begin
      miss_count_exact = 0;
    end
  endtask

  // sector pools
  function automatic void pool_of(ref sector_t pool[$], input int first_tag, int tags, int sets, int parts);
    pool.delete();
    for (int index = 0; index < tags * sets * 4 * parts; index++)
      pool.push_back(sector_of(first_tag + index / (sets * 4 * parts), (index / (4 * parts)) % sets, (index / parts) % 4, index % parts));
  endfunction

  function automatic sector_t pick_in_bank(ref sector_t pool[$], input int bank);
    sector_t sector;
    do sector = pool[random_range(0, pool.size() - 1)]; while (int'(sector[3:2]) != bank);
    return sector;
  endfunction

  // every pool sector once, four to a quad
  task automatic warm(ref sector_t pool[$]);
    sector_t list[$];
    foreach (pool[index]) begin
      list.push_back(pool[index]);
      if (list.size() == 4 || index == pool.size() - 1) begin
        send(list);
        list.delete();
      end
    end
    wait_quiet();
  endtask

  function automatic sector_list_t random_list(ref sector_t pool[$], input int most);
    sector_t list[$];
    int count;
    count = random_range(1, most);
    while (list.size() < count) begin
      sector_t sector;
      bit seen;
      sector = pool[random_range(0, pool.size() - 1)];
      seen = 0;
      foreach (list[index]) if (list[index] == sector) seen = 1;
      if (!seen) list.push_back(sector);
    end
    return list;
  endfunction

  // conflict-free quad, one sector in each listed bank
  function automatic sector_list_t spread_list(ref sector_t pool[$], input bit [3:0] banks);
    sector_t list[$];
    for (int bank = 0; bank < 4; bank++) if (banks[bank]) list.push_back(pick_in_bank(pool, bank));
    return list;
  endfunction

  // each sector alone on a quiet cache, counting the L2 requests
  task automatic touch(sector_list_t list, int expected, string name);
    int unsigned requests_before;
    requests_before = l2_requests_since_reset;
    foreach (list[index]) begin
      send_one(list[index]);
      wait_quiet();
    end
    if (l2_requests_since_reset - requests_before != expected)
      fail($sformatf("%s: %0d L2 requests, expected %0d", name, l2_requests_since_reset - requests_before, expected));
  endtask

  function automatic sector_list_t lines_of(int bank, int set, int first_tag, int tags, int skip = -1);
    sector_t list[$];
    for (int tag = first_tag; tag < first_tag + tags; tag++) if (tag != skip) list.push_back(sector_of(tag, set, bank, 0));
    return list;
  endfunction

  // every L2 credit must be in use while misses wait behind them
  task automatic check_credits_used(int hold_cycles);
    l2_hold = 1;
    wait_cycles(hold_cycles);
    @(negedge core_clk);
    if (credit_avail != 0) fail($sformatf("%0d L2 credits unused after %0d cycles with misses waiting", credit_avail, hold_cycles));
    l2_hold = 0;
  endtask

  // waits on the L2 ports
  task automatic wait_l2_request(sector_t sector, string name);
    int waited;
    waited = 0;
    while (!l2_id_of.exists(sector) && waited < 500) begin
      @(negedge core_clk);
      waited++;
    end
    if (!l2_id_of.exists(sector)) fail($sformatf("%s: no L2 request for sector %h in 500 cycles", name, sector));
  endtask

  task automatic wait_l2_fill(sector_t sector, string name);
    int waited;
    waited = 0;
    while (!fill_cycle_of.exists(sector) && waited < 500) begin
      @(negedge core_clk);
      waited++;
    end
    if (!fill_cycle_of.exists(sector)) fail($sformatf("%s: the fill of sector %h was not sent in 500 cycles", name, sector));
  endtask

  function automatic void release_slots();
    credit_owed += slots_kept;
    slots_kept = 0;
  endfunction

  // exact accounting
  // the L2 requests since the last check must name exactly the listed sectors, each once
  function automatic void expect_fetches(sector_list_t expected, string name);
    bit wanted [sector_t];
    int wrong;
    wrong = 0;
    foreach (expected[index]) begin
      wanted[expected[index]] = 1;
      if (!l2_seen.exists(expected[index])) begin
        if (wrong < 3) fail($sformatf("%s: sector %h was not fetched from L2", name, expected[index]));
        wrong++;
      end else if (l2_seen[expected[index]] != 1) begin
        if (wrong < 3) fail($sformatf("%s: sector %h fetched %0d times", name, expected[index], l2_seen[expected[index]]));
        wrong++;
      end
    end
    foreach (l2_seen[sector]) begin
      if (!wanted.exists(sector)) begin
        if (wrong < 3) fail($sformatf("%s: sector %h fetched from L2, expected to hit", name, sector));
        wrong++;
      end
    end
    if (wrong > 3) fail($sformatf("%s: %0d sectors fetched against the expected %0d", name, l2_seen.size(), expected.size()));
    l2_seen.delete();
  endfunction

  // a mark at a quiet point starts both counts afresh
  task automatic mark_accounting();
    l2_seen.delete();
    read_value(HITS, hits_mark);
    read_value(MISSES, misses_mark);
  endtask

  // HITS and MISSES must have moved by exactly these counts since the mark
  task automatic check_events(int hits, int misses, string name);
    logic [31:0] hits_now;
    logic [31:0] misses_now;
    read_value(HITS, hits_now);
    read_value(MISSES, misses_now);
    if (hits_now - hits_mark != 32'(hits) || misses_now - misses_mark != 32'(misses))
      fail($sformatf("%s: HITS rose by %0d and MISSES by %0d, expected %0d and %0d", name, hits_now - hits_mark, misses_now - misses_mark,
                     hits, misses));
    hits_mark = hits_now;
    misses_mark = misses_now;
  endtask

  // sectors in quads of at most four per bank, each bank's sectors kept in order
  function automatic void send_spread(sector_list_t list);
    sector_t bank_list [4][$];
    int left;
    foreach (list[index]) bank_list[list[index][3:2]].push_back(list[index]);
    left = list.size();
    while (left > 0) begin
      sector_t quad[$];
      for (int bank = 0; bank < 4; bank++) begin
        for (int count = 0; count < 4 && bank_list[bank].size() != 0; count++) quad.push_back(bank_list[bank].pop_front());
      end
      left -= quad.size();
      send(quad);
    end
  endfunction

  // sweep lines
  // the index sits in the low tag bits, so the lines of one set differ, and the
  // complemented pass sees every tag bit of every way at its other value
  function automatic sector_t line_sector(int bank, int set, int index, int part, bit complement);
    logic [31:0] mix;
    logic [26:0] tag;
    mix = texel_word(sector_of(index, set, bank, 0), 3'd5, 8'h3c);
    tag = {mix[23:0], 3'(index)};
    if (complement) tag = ~tag;
    return {tag, 4'(set), 2'(bank), 2'(part)};
  endfunction

  // every sector twice while the fills are held, so that the second lookup finds it pending
  task automatic send_twice_held(sector_list_t list);
    int unsigned target;
    int waited;
    while (l2_outstanding() != 0) @(negedge core_clk);
    target = l2_requests_since_reset + 32'(list.size());
    l2_hold = 1;
    send_spread(list);
    send_spread(list);
    waited = 0;
    while (l2_requests_since_reset < target && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    wait_cycles(12);
    l2_hold = 0;
  endtask

  // all 16 sets x 4 ways x 4 sectors of every bank on an empty cache, in way
  // order so that each line takes the lowest empty way, then every sector again
  task automatic sweep(bit complement);
    sector_t all[$];
    sector_t none[$];
    mark_accounting();
    /* verilator unroll_disable */
    for (int way = 0; way < 4; way++) begin
      /* verilator unroll_disable */
      for (int part = 0; part < 4; part++) begin
        // seven sets at a time, so that no bank's fill table fills and stalls the second lookups
        /* verilator unroll_disable */
        for (int first = 0; first < 16; first += 7) begin
          sector_t list[$];
          for (int set = first; set < first + 7 && set < 16; set++)
            for (int bank = 0; bank < 4; bank++) list.push_back(line_sector(bank, set, way, part, complement));
          send_twice_held(list);
          foreach (list[index]) all.push_back(list[index]);
        end
      end
    end
    wait_quiet();
    expect_fetches(all, "sweep fill");
    check_events(all.size(), all.size(), "sweep fill");
    send_spread(all);
    wait_quiet();
    expect_fetches(none, "sweep reread");
    check_events(all.size(), 0, "sweep reread");
  endtask

  // the sweep leaves every pointer at way 0, so a fifth and a sixth line in
  // every set must replace ways 0 and 1 and keep ways 2 and 3
  task automatic replacement_check(bit complement);
    sector_t fifth[$];
    sector_t sixth[$];
    sector_t kept[$];
    sector_t replaced[$];
    sector_t none[$];
    for (int set = 0; set < 16; set++) begin
      for (int bank = 0; bank < 4; bank++) begin
        fifth.push_back(line_sector(bank, set, 4, 0, complement));
        sixth.push_back(line_sector(bank, set, 5, 0, complement));
        replaced.push_back(line_sector(bank, set, 0, 0, complement));
        replaced.push_back(line_sector(bank, set, 1, 0, complement));
        kept.push_back(line_sector(bank, set, 4, 0, complement));
        kept.push_back(line_sector(bank, set, 5, 0, complement));
        for (int part = 0; part < 4; part++) begin
          kept.push_back(line_sector(bank, set, 2, part, complement));
          kept.push_back(line_sector(bank, set, 3, part, complement));
        end
      end
    end
    mark_accounting();
    send_spread(fifth);
    send_spread(sixth);
    wait_quiet();
    expect_fetches({fifth, sixth}, "fifth and sixth lines");
    send_spread(kept);
    wait_quiet();
    expect_fetches(none, "lines kept by round robin");
    send_spread(replaced);
    wait_quiet();
    expect_fetches(replaced, "lines replaced by round robin");
    check_events(kept.size(), fifth.size() + sixth.size() + replaced.size(), "replacement");
  endtask

  // the replacement check leaves lines 4, 5, 0 and 1 in ways 0 to 3 with the
  // pointer at way 0. A new line moves it to way 1, and the next new line must
  // take way 1 while a pending sector of way 0 holds the data FIFO with hits to
  // way 3 behind it.
  task automatic pinned_victim(int bank, int set, int pins, bit complement);
    sector_t blocker;
    sector_t pinned;
    sector_t none[$];
    blocker = line_sector(bank, set, 6, 1, complement);
    pinned = line_sector(bank, set, 1, 0, complement);
    mark_accounting();
    send_one(line_sector(bank, set, 6, 0, complement));
    wait_quiet();

    slow_sector = blocker;
    slow_delay = 80;
    slow_enable = 1;
    send_one(blocker);
    for (int index = 0; index < pins; index++) send_one(pinned);
    send_one(line_sector(bank, set, 7, 0, complement));
    wait_quiet();
    slow_enable = 0;
    expect_fetches({line_sector(bank, set, 6, 0, complement), blocker, line_sector(bank, set, 7, 0, complement)},
                   $sformatf("bank %0d set %0d, new lines beside a held data FIFO", bank, set));

    send_spread({line_sector(bank, set, 6, 0, complement), blocker, line_sector(bank, set, 0, 0, complement), pinned,
                 line_sector(bank, set, 7, 0, complement)});
    wait_quiet();
    expect_fetches(none, $sformatf("bank %0d set %0d, lines that the held FIFO kept", bank, set));
    send_one(line_sector(bank, set, 5, 0, complement));
    wait_quiet();
    expect_fetches({line_sector(bank, set, 5, 0, complement)}, $sformatf("bank %0d set %0d, the line of way 1", bank, set));
    check_events(pins + 5, 4, $sformatf("bank %0d set %0d, held FIFO", bank, set));
  endtask

  // with way 0 pending, ways 2 and 3 pinned and the pointer at way 0, way 1 is
  // the only eligible way and a new line must take it at once
  task automatic sole_victim(int bank, int set, bit complement);
    sector_t blocker;
    sector_t none[$];
    blocker = line_sector(bank, set, 4, 1, complement);
    mark_accounting();
    slow_sector = blocker;
    slow_delay = 80;
    slow_enable = 1;
    send_one(blocker);
    send_one(line_sector(bank, set, 0, 0, complement));
    send_one(line_sector(bank, set, 1, 0, complement));
    send_one(line_sector(bank, set, 6, 0, complement));
    wait_quiet();
    slow_enable = 0;
    expect_fetches({blocker, line_sector(bank, set, 6, 0, complement)}, $sformatf("bank %0d set %0d, the only eligible way", bank, set));

    send_spread({line_sector(bank, set, 4, 0, complement), blocker, line_sector(bank, set, 0, 0, complement),
                 line_sector(bank, set, 1, 0, complement), line_sector(bank, set, 6, 0, complement)});
    wait_quiet();
    expect_fetches(none, $sformatf("bank %0d set %0d, lines beside the only eligible way", bank, set));
    send_one(line_sector(bank, set, 5, 0, complement));
    wait_quiet();
    expect_fetches({line_sector(bank, set, 5, 0, complement)}, $sformatf("bank %0d set %0d, the line of way 1", bank, set));
    check_events(7, 3, $sformatf("bank %0d set %0d, the only eligible way", bank, set));
  endtask

  // tests
  // loops that wait are kept rolled, because the simulator would copy every iteration into one function
  task automatic run_workload();
    sector_t pool[$];
    sector_t list[$];
    int unsigned rate;
    l2_delay_min = 4;
    l2_delay_max = 12;
    for (int index = 0; index < 512; index++) pool.push_back(sector_of(1 + (index / 64) % 2, (index / 4) % 16, index / 128, index % 4));

    // warm-up
    for (int index = 0; index < 128; index++) begin
      list.delete();
      for (int bank = 0; bank < 4; bank++) list.push_back(pool[128*bank + index]);
      send(list);
    end
    wait_quiet();

    // steady state of conflict-free hits, each one timed
    measure_on = 1;
    exact_on = 1;
    for (int index = 0; index < 2000; index++) begin
      int skipped;
      skipped = (random_range(0, 7) == 0) ? random_range(0, 3) : 4;
      list.delete();
      for (int bank = 0; bank < 4; bank++) if (bank != skipped) list.push_back(pool[128*bank + random_range(0, 127)]);
      send(list);
    end
    wait_quiet();
    measure_on = 0;

    if (measured_count != 2000) fail($sformatf("%0d of 2000 steady-state groups measured", measured_count));
    rate = (measured_last > measured_first) ? ((measured_count - 1) * 1000) / (measured_last - measured_first) : 0;
    $display("FIGURE peak_quads_per_kcycle %0d", rate);
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    if (rate < 1000) fail($sformatf("steady state gives %0d groups per 1000 cycles, expected 1000", rate));
    if (latency_max > 12) fail($sformatf("conflict-free hit latency %0d cycles, the limit is 12", latency_max));
    if (latency_min != 11 || latency_max != 11)
      fail($sformatf("conflict-free hit latency from %0d to %0d cycles, expected 11", latency_min, latency_max));
    if (l2_requests_since_reset != 512) fail($sformatf("%0d L2 requests, expected 512 from the warm-up alone", l2_requests_since_reset));

    // each of the 15 bank combinations, one sector per bank
    for (int index = 0; index < 300; index++) begin
      list.delete();
      for (int bank = 0; bank < 4; bank++) if ((index % 15 + 1) & (1 << bank)) list.push_back(pool[128*bank + random_range(0, 127)]);
      send(list);
    end
    wait_quiet();
    exact_on = 0;
    if (exact_count != 2300) fail($sformatf("%0d of 2300 timed hit groups arrived", exact_count));
    if (l2_requests_since_reset != 512) fail($sformatf("%0d L2 requests after the timed hits, expected 512", l2_requests_since_reset));
    check_counters();
  endtask

  task automatic conflict_span(sector_list_t list, int count, int cycles_per_quad, string name);
    int unsigned span;
    int unsigned limit;
    span_armed = 1;
    for (int index = 0; index < count; index++) send(list);
    wait_quiet();
    span = last_group_cycle - span_start;
    limit = 32'(count * cycles_per_quad + 40);
    $display("%s: %0d hit quads in %0d cycles", name, count, span);
    if (span > limit) fail($sformatf("%s: %0d quads took %0d cycles, expected at most %0d", name, count, span, limit));
  endtask

  task automatic run_conflicts();
    sector_t pool[$];
    sector_t list[$];

    // 16 texels on one sector
    for (int index = 0; index < 24; index++) send_one(sector_of(30 + index % 8, index % 8, index % 4, (index / 2) % 4));
    wait_quiet();

    // 16 sectors in one bank, one set
    /* verilator unroll_disable */
    for (int bank = 0; bank < 4; bank++) begin
      list.delete();
      for (int index = 0; index < 16; index++) list.push_back(sector_of(40 + index / 4, 7, bank, index % 4));
      send(list);
      wait_quiet();
      conflict_span(list, 8, 16, $sformatf("16 sectors in bank %0d, one set", bank));
    end

    // 16 sectors in one bank, every set
    list.delete();
    for (int set = 0; set < 16; set++) list.push_back(sector_of(44, set, 3, set % 4));
    send(list);
    wait_quiet();
    conflict_span(list, 8, 16, "16 sectors in bank 3, every set");

    // four in each bank
    list.delete();
    for (int index = 0; index < 16; index++) list.push_back(sector_of(50, 3, index / 4, index % 4));
    send(list);
    wait_quiet();
    conflict_span(list, 10, 4, "four sectors in each bank");

    // a conflict quad followed by single-bank quads
    pool_of(pool, 60, 1, 4, 4);
    warm(pool);
    for (int conflict_bank = 0; conflict_bank < 4; conflict_bank++) begin
      list.delete();
      for (int index = 0; index < 8; index++) list.push_back(sector_of(60, index / 2, conflict_bank, index % 2));
      send(list);
      for (int index = 0; index < 12; index++) begin
        int bank;
        bank = (conflict_bank + 1 + index % 3) % 4;
        send_one(pick_in_bank(pool, bank));
      end
    end
    wait_quiet();

    // back-to-back conflict quads at the full request rate
    pool_of(pool, 70, 2, 16, 2);
    for (int index = 0; index < 250; index++) send(random_list(pool, 16));
    wait_quiet();
    for (int index = 0; index < 150; index++) send(random_list(pool, random_range(0, 3) == 0 ? 16 : 6));
    wait_quiet();
    check_counters();
  endtask

  // An id may come back once its fill has been sent, while the L2 still holds
  // the slot of its first request. The seven held fills leave one entry free.
  task automatic id_before_credit(int bank);
    sector_t held[$];
    sector_t first;
    sector_t second;
    string name;
    name = $sformatf("bank %0d, id used again before its credit", bank);
    for (int set = 0; set < 7; set++) held.push_back(sector_of(7000, set, bank, 0));
    first = sector_of(7000, 7, bank, 0);
    second = sector_of(7000, 8, bank, 0);
    mark_accounting();

    // seven fills held, their slots freed at once
    credit_at_take = 1;
    foreach (held[index]) fill_held[held[index]] = 1;
    send(held);
    foreach (held[index]) wait_l2_request(held[index], name);
    credit_at_take = 0;

    // the last entry, filled in the first allowed cycle with its slot kept
    slot_kept[first] = 1;
    slow_sector = first;
    slow_delay = 0;
    slow_enable = 1;
    send_one(first);
    wait_l2_fill(first, name);
    slow_enable = 0;
    wait_cycles(8);

    send_one(second);
    wait_l2_request(second, name);
    if (l2_id_of.exists(second) && l2_id_of[second] != l2_id_of[first])
      fail($sformatf("%s: sector %h left with id %0d, but the only free entry was id %0d of sector %h", name, second, l2_id_of[second],
                     l2_id_of[first], first));

    // the second fill, then the kept slot, then the held fills
    wait_l2_fill(second, name);
    wait_cycles(4);
    release_slots();
    wait_cycles(4);
    fill_held.delete();
    wait_quiet();
    expect_fetches({held, first, second}, name);
    check_events(0, 9, name);
    status_check(0);
  endtask

  // A fill takes the top's fill register and the bank's input register (and
  // the relay of u_bank3) and is written at the next edge, and a request taken
  // at edge 1 is looked up at edge 7. Offset 0 puts the second lookup in the
  // cycle that ends at the write.
  task automatic pending_at_fill(int bank, int offset);
    sector_t sector;
    int unsigned taken_at;
    int lead;
    string name;
    name = $sformatf("bank %0d, second lookup %0d cycles from the fill write", bank, offset);
    sector = sector_of(7100 + 8 * bank + offset, 10 + offset, bank, 3);
    lead = 4 - offset - (bank == 3 ? 1 : 0);
    mark_accounting();
    fill_held[sector] = 1;
    send_one(sector);
    wait_l2_request(sector, name);
    wait_cycles(4);

    @(negedge core_clk);
    send_one(sector);
    taken_at = cycle + 2;
    wait_cycles(lead);
    @(negedge core_clk);
    fill_held.delete(sector);
    wait_l2_fill(sector, name);
    if (last_accepted != taken_at || !fill_cycle_of.exists(sector) || fill_cycle_of[sector] != taken_at + 32'(lead))
      fail($sformatf("%s: second request taken at cycle %0d and fill at %0d, expected %0d and %0d", name, last_accepted,
                     fill_cycle_of.exists(sector) ? fill_cycle_of[sector] : 0, taken_at, taken_at + 32'(lead)));
    wait_quiet();
    expect_fetches({sector}, name);
    check_events(1, 1, name);
  endtask

  // With a full fill table A0 looks up nothing, and A1 lets a hit to a valid
  // sector pass while a lookup behind it that needs the table waits: a hit to
  // a pending sector, a miss on a line that is present, and a valid hit behind
  // that miss. The misses are other sectors of the hits' lines, so no line is
  // replaced.
  task automatic hits_past_full_table(int bank);
    sector_t valid[$];
    sector_t missing[$];
    sector_t behind[$];
    sector_t absent;
    logic [31:0] hits;
    logic [31:0] misses;
    bit a1;
    string name;
    name = $sformatf("bank %0d, hits behind a full fill table", bank);
    a1 = stepping == "A1";
    for (int set = 0; set < 4; set++) valid.push_back(sector_of(7300, set, bank, 0));
    for (int index = 0; index < 8; index++) missing.push_back(sector_of(7300, index % 4, bank, 1 + index / 4));
    absent = sector_of(7300, 0, bank, 3);
    behind = '{missing[0], absent, valid[1]};
    touch(valid, 4, name);
    mark_accounting();

    // eight fills held with their slots freed, then the hits and the lookups behind them
    credit_at_take = 1;
    foreach (missing[index]) fill_held[missing[index]] = 1;
    send(missing);
    foreach (valid[index]) send_one(valid[index]);
    foreach (behind[index]) send_one(behind[index]);
    foreach (missing[index]) wait_l2_request(missing[index], name);
    credit_at_take = 0;
    wait_cycles(60);
    read_value(HITS, hits);
    read_value(MISSES, misses);
    if (hits - hits_mark != (a1 ? 32'(valid.size()) : 0) || misses - misses_mark != 8)
      fail($sformatf("%s: HITS rose by %0d and MISSES by %0d with the table full in %s, expected %0d and 8", name, hits - hits_mark,
                     misses - misses_mark, stepping, a1 ? valid.size() : 0));
    if (l2_id_of.exists(absent)) fail($sformatf("%s: the miss behind the hits left for L2 with the table full", name));

    // one fill frees an entry, which the miss behind takes and holds, so the table is full again
    fill_held[absent] = 1;
    fill_held.delete(missing[5]);
    wait_l2_fill(missing[5], name);
    wait_l2_request(absent, name);
    wait_cycles(40);
    read_value(HITS, hits);
    read_value(MISSES, misses);
    if (hits - hits_mark != 32'(valid.size() + (a1 ? 2 : 1)) || misses - misses_mark != 9)
      fail($sformatf("%s: HITS rose by %0d and MISSES by %0d after an entry freed in %s, expected %0d and 9", name, hits - hits_mark,
                     misses - misses_mark, stepping, valid.size() + (a1 ? 2 : 1)));
    fill_held.delete();
    wait_quiet();
    expect_fetches({missing, absent}, name);
    check_events(valid.size() + 2, missing.size() + 1, name);
  endtask

  task automatic run_misses();
    sector_t pool[$];
    sector_t list[$];
    sector_t used[$];

    // misses with fills out of order
    l2_delay_min = 5;
    l2_delay_max = 200;
    for (int index = 0; index < 80; index++) begin
      list.delete();
      for (int count = random_range(1, 6); count > 0; count--) begin
        sector_t sector;
        if (used.size() > 0 && random_range(0, 9) < 3) sector = used[random_range(0, used.size() - 1)];
        else sector = sector_of(random_range(0, 4095), random_range(0, 15), random_range(0, 3), random_range(0, 3));
        list.push_back(sector);
        used.push_back(sector);
      end
      send(list);
    end
    wait_quiet();

    // one sector missed by two quads in a row
    l2_delay_min = 80;
    l2_delay_max = 120;
    for (int index = 0; index < 8; index++) begin
      sector_t sector;
      sector = sector_of(5000 + index, index, index % 4, 2);
      send_one(sector);
      send_one(sector);
    end
    wait_quiet();

    // fill table full, with hits behind it
    pool_of(pool, 200, 1, 4, 1);
    l2_delay_min = 8;
    l2_delay_max = 20;
    warm(pool);
    l2_delay_min = 150;
    l2_delay_max = 250;
    for (int round = 0; round < 4; round++) begin
      list.delete();
      for (int index = 0; index < 12; index++) list.push_back(sector_of(300 + round, index, 2, index % 4));
      send(list);
      send(spread_list(pool, 4'b1111));
    end
    wait_quiet();

    // credits exhausted, then returned
    l2_delay_min = 10;
    l2_delay_max = 30;
    l2_credit_hold = 1;
    for (int index = 0; index < 12; index++) begin
      list.delete();
      list.push_back(sector_of(400 + index, index, index % 4, 0));
      list.push_back(sector_of(400 + index, index, (index + 1) % 4, 1));
      send(list);
    end
    wait_cycles(600);
    @(negedge core_clk);
    if (credit_avail != 0) fail($sformatf("%0d L2 credits unused after 600 cycles with misses waiting", credit_avail));
    if (credit_owed != l2_depth) fail($sformatf("%0d credits owed, expected all %0d", credit_owed, l2_depth));
    l2_credit_hold = 0;
    wait_quiet();

    // directed cases of the protocol models
    l2_delay_min = 10;
    l2_delay_max = 30;
    id_before_credit(1);
    id_before_credit(2);
    /* verilator unroll_disable */
    for (int offset = -2; offset <= 2; offset++) begin
      pending_at_fill(0, offset);
      pending_at_fill(3, offset);
    end
    hits_past_full_table(0);
    hits_past_full_table(3);

    // lines of one set replaced over and over
    l2_delay_min = 5;
    l2_delay_max = 60;
    for (int index = 0; index < 120; index++) begin
      list.delete();
      list.push_back(sector_of(500 + random_range(0, 6), 9, 1, random_range(0, 3)));
      list.push_back(sector_of(500 + random_range(0, 6), 9, 1, random_range(0, 3)));
      send(list);
    end
    wait_quiet();
    check_counters();
  endtask

  task automatic run_window();
    sector_t pool[$];
    sector_t list[$];
    l2_delay_min = 8;
    l2_delay_max = 20;
    pool_of(pool, 80, 2, 16, 1);
    warm(pool);
    /* verilator unroll_disable */
    for (int slow_bank = 3; slow_bank >= 0; slow_bank -= 3) begin
      int unsigned groups_before;
      bit [3:0] others;
      others = 4'b1111 & ~(4'b0001 << slow_bank);
      slow_sector = sector_of(90, 5, slow_bank, 1);
      slow_delay = 200;
      slow_enable = 1;
      groups_before = groups_received;
      list.delete();
      list.push_back(slow_sector);
      for (int bank = 0; bank < 4; bank++) if (others[bank]) list.push_back(pick_in_bank(pool, bank));
      send(list);
      for (int index = 0; index < 40; index++) send(spread_list(pool, others));
      while (l2_outstanding() == 0) @(negedge core_clk);
      wait_cycles(190);
      @(negedge core_clk);
      if (groups_received != groups_before) fail($sformatf("%0d groups left ahead of the quad that waits for its miss", groups_received - groups_before));
      if (expect_queue.size() != 16) fail($sformatf("%0d quads in flight behind a miss, expected 16", expect_queue.size()));
      wait_quiet();
      slow_enable = 0;
      if (groups_received != groups_before + 41) fail($sformatf("%0d groups after the miss, expected 41", groups_received - groups_before));
    end
    check_counters();
  endtask

  task automatic run_pinning();
    sector_t pool[$];
    sector_t list[$];
    l2_delay_min = 8;
    l2_delay_max = 20;
    pool_of(pool, 170, 1, 4, 1);
    warm(pool);

    // victims: the lowest free way, then round robin from the way after the newest line
    /* verilator unroll_disable */
    for (int bank = 0; bank < 4; bank++) begin
      touch(lines_of(bank, 9, 180, 4), 4, "four new lines");
      touch(lines_of(bank, 9, 180, 4), 0, "four lines that fill a set");
      touch(lines_of(bank, 9, 184, 1), 1, "a fifth line");
      touch(lines_of(bank, 9, 181, 3), 0, "ways 1 to 3 after the fifth line replaced way 0");
      touch(lines_of(bank, 9, 180, 1), 1, "the line of way 0 again");
      touch(lines_of(bank, 9, 182, 3), 0, "ways 2, 3 and 0 after way 1 was replaced");
      touch(lines_of(bank, 9, 181, 1), 1, "the line of way 1 again");
    end
    /* verilator unroll_disable */
    for (int bank = 0; bank < 4; bank += 3) begin
      sector_t ways[4];
      sector_t new_line;
      int filler_bank;
      int other_bank;
      for (int way = 0; way < 4; way++) ways[way] = sector_of(130 + way, 5, bank, 0);
      for (int way = 0; way < 4; way++) send_one(ways[way]);
      wait_quiet();

      // a miss behind a full fill table, with hits to all four ways queued behind it
      // The set was filled in way order, so the pointer is at way 0 and the
      // miss replaces ways[0]. Queued requests pin nothing, so each of the next
      // three misses replaces the way after its own, and ways[3] waits for way
      // 0 to unpin. The last quad then hits all four lines.
      mark_accounting();
      l2_hold = 1;
      list.delete();
      for (int set = 0; set < 9; set++) if (set != 5) list.push_back(sector_of(140 + bank, set, bank, 1));
      send(list);
      send_one(sector_of(150, 5, bank, 2));
      for (int way = 0; way < 4; way++) send_one(ways[way]);
      list.delete();
      for (int way = 0; way < 4; way++) list.push_back(ways[way]);
      send(list);
      wait_cycles(300);
      l2_hold = 0;
      wait_quiet();
      list.delete();
      for (int set = 0; set < 9; set++) if (set != 5) list.push_back(sector_of(140 + bank, set, bank, 1));
      expect_fetches({list, sector_of(150, 5, bank, 2), ways[0], ways[1], ways[2], ways[3]},
                     $sformatf("bank %0d, a miss behind a full fill table with queued hits", bank));
      check_events(4, 13, $sformatf("bank %0d, a miss behind a full fill table with queued hits", bank));

      // every way pinned by looked-up requests outside the window
      for (int way = 0; way < 4; way++) send_one(ways[way]);
      wait_quiet();
      l2_seen.delete();
      other_bank = (bank + 1) % 4;
      filler_bank = (bank + 2) % 4;
      slow_sector = sector_of(160 + bank, 2, other_bank, 0);
      new_line = sector_of(151, 5, bank, 3);
      fill_held[slow_sector] = 1;
      send_one(slow_sector);
      for (int index = 0; index < 7; index++) send_one(pick_in_bank(pool, filler_bank));
      for (int way = 0; way < 4; way++) send_one(ways[way]);
      send_one(new_line);
      for (int way = 0; way < 4; way++) send_one(ways[way]);
      wait_cycles(200);
      if (l2_id_of.exists(new_line))
        fail($sformatf("bank %0d: a miss to set 5 left for L2 at cycle %0d while every way was pinned", bank, l2_cycle_of[new_line]));
      fill_held.delete();
      wait_quiet();
      if (!l2_seen.exists(new_line) || l2_seen[new_line] != 1)
        fail($sformatf("bank %0d: the miss behind four pinned ways was not fetched exactly once", bank));
      l2_seen.delete();
    end
    check_counters();

    // every line of every bank, then replacement in every set
    // the second pass complements every tag. The held-FIFO rounds differ in
    // length, so the set's entries sit at different places in the data FIFO.
    l2_delay_min = 4;
    l2_delay_max = 12;
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++) begin
      invalidate(0, 1);
      sweep(pass == 1);
      replacement_check(pass == 1);
    end
    /* verilator unroll_disable */
    for (int bank = 0; bank < 4; bank++) begin
      pinned_victim(bank, 3, 14, 1);
      pinned_victim(bank, 10, 13, 1);
      pinned_victim(bank, 13, 14, 1);
      sole_victim(bank, 6, 1);
    end
    check_counters();
  endtask

  task automatic run_invalidate();
    sector_t pool[$];
    l2_delay_min = 8;
    l2_delay_max = 30;
    pool_of(pool, 120, 2, 8, 2);
    warm(pool);
    check_counters();
    /* verilator unroll_disable */
    for (int bank = 0; bank < 4; bank++) touch(lines_of(bank, 12, 195, 4), 4, "four lines of one set");

    // idle
    invalidate(0, 1);

    // after the clear the emptied ways are taken before round robin
    /* verilator unroll_disable */
    for (int bank = 0; bank < 4; bank++) begin
      touch(lines_of(bank, 12, 195, 3), 3, "three lines after the clear");
      touch(lines_of(bank, 12, 199, 1), 1, "a new line, which takes the way emptied by the clear");
      touch(lines_of(bank, 12, 195, 3), 0, "three lines refilled after the clear");
      touch(lines_of(bank, 12, 198, 1), 1, "the line whose way was taken");
      touch(lines_of(bank, 12, 196, 4, 198), 0, "lines left after round robin replaced way 0");
    end
    for (int index = 0; index < 60; index++) send(spread_list(pool, 4'b1111));
    warm(pool);
    check_counters();

    // while a fill is held
    l2_hold = 1;
    send_one(sector_of(125, 3, 2, 1));
    while (l2_outstanding() == 0) @(negedge core_clk);
    for (int index = 0; index < 30; index++) send(spread_list(pool, 4'b1111));
    fork
      begin
        wait_cycles(1500);
        l2_hold = 0;
      end
    join_none
    invalidate(1, 0);
    wait_quiet();

    // mid-traffic at the full request rate
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 400; index++) send(random_list(pool, random_range(0, 3) == 0 ? 8 : 4));
      wait_cycles(random_range(20, 90));
      invalidate(0, 0);
      wait_quiet();
    end

    // writes that start nothing
    write_reg(CONTROL, 0);
    write_reg(CONTROL, 32'hffff_fffe);
    read_check(CONTROL, 0);
    for (int index = 0; index < 100; index++) send(spread_list(pool, 4'b1111));
    wait_quiet();
    check_counters();
  endtask

  // A0 reads REPLAY_FULL as 0 throughout. In A1 a read taken after the queue
  // has filled sees the flag, which stays set after the queue drains and
  // clears only on a write of 1.
  task automatic replay_full_flag();
    sector_t crowded[$];
    packet_t reply;
    bit lost;
    real fill_edge;
    int bank;
    wait_quiet();
    write_status(32'h1 << REPLAY_FULL);
    status_check(0);
    bank = random_range(0, 3);
    for (int index = 0; index < 16; index++) crowded.push_back(sector_of(260 + index, index, bank, index % 4));

    // the quad goes in so that the queue fills a few cycles before the node takes the read
    ring_start(own_packet_of(0, STATUS, 0));
    wait (ring_sent);
    while ($realtime < ring_take_edge() - 9.0 * core_period) @(posedge core_clk);
    send(crowded);
    ring_finish(reply, lost);
    fill_edge = last_take_time + FILL_EDGES * core_period;
    if (lost) fail("STATUS read beside the crowded quad lost");
    else if (stepping == "A1" && fill_edge < taken_time && reply.data != (32'h1 << REPLAY_FULL))
      fail($sformatf("STATUS reads %h from a packet taken %.1f ns after the replay queue filled", reply.data, taken_time - fill_edge));
    else if (stepping == "A0" && reply.data != 0) fail($sformatf("STATUS reads %h in A0", reply.data));
    else if (fill_edge >= taken_time) fail("the crowded quad was taken too late for the read beside it");
    wait_quiet();
    status_check(0);
    write_status(32'hffff_fff7);
    status_check(0);
    write_status(32'h1 << REPLAY_FULL);
    status_check(0);
  endtask

  task automatic run_registers();
    sector_t pool[$];
    logic [31:0] value;
    logic [31:0] previous_value;
    l2_delay_min = 8;
    l2_delay_max = 30;

    // values after reset
    /* verilator unroll_disable */
    for (int offset = 0; offset < 32; offset++) read_check(offset, 0);
    /* verilator unroll_disable */
    for (int index = 0; index < 16; index++) ring_foreign();

    // counters against the bench's own counts
    pool_of(pool, 210, 2, 16, 1);
    for (int index = 0; index < 80; index++) send(random_list(pool, 8));
    wait_quiet();
    check_counters();

    // read-only and unmapped offsets
    /* verilator unroll_disable */
    for (int offset = 2; offset < 32; offset++) begin
      read_value(offset, previous_value);
      write_reg(offset, random32());
      read_check(offset, previous_value);
    end
    write_reg(CONTROL, 32'hffff_fffe);
    read_check(CONTROL, 0);
    write_status(32'hffff_ffff);
    status_check(0);
    for (int index = 0; index < 40; index++) send(random_list(pool, 8));
    wait_quiet();
    check_counters();

    // sticky bits and write-one-to-clear
    inject_id = 5'(random_range(8, 15));
    inject_pending = 1;
    wait_cycles(20);
    status_check(32'h1);
    credit_owed += 32 - l2_depth;
    wait_cycles(60);
    status_check(32'h3);
    write_status(0);
    status_check(32'h3);
    write_status(32'h1);
    status_check(32'h2);
    write_status(32'hffff_fffc);
    status_check(32'h2);
    write_status(32'h2);
    status_check(0);
    replay_full_flag();
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++) ring_foreign();

    // traffic after the injected fill
    for (int index = 0; index < 80; index++) send(random_list(pool, 8));
    wait_quiet();
    read_value(QUADS, value);
    if (value != groups_since_reset) fail($sformatf("QUADS reads %0d, %0d groups left", value, groups_since_reset));
    check_counters();

    fill_for_waiting_request();
  endtask

  // fills for ids whose requests still wait inside the block
  // One credit keeps a bank's later misses off the L2 port behind its first, some in the
  // top's L2 buffer and some in the bank. A fill for any id of that bank but the one on
  // the port is dropped and reported, and each request then takes its own fill.
  task automatic fill_for_waiting_request();
    sector_t list[$];
    int bank;
    int waited;
    int depth;
    depth = l2_depth;
    wait_quiet();
    l2_depth = 1;
    l2_delay_min = 120;
    l2_delay_max = 120;
    #(0.3 * core_period);
    core_reset_pulse();
    wait_cycles(20);
    bank = random_range(0, 3);
    for (int index = 0; index < 4; index++)
      list.push_back(sector_of(random_range(300, 4000), 4 * index + random_range(0, 3), bank, random_range(0, 3)));
    send(list);
    waited = 0;
    while (l2_requests_since_reset == 0 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (l2_requests_since_reset == 0) fail("no L2 request for a quad of four misses");
    wait_cycles(12);
    /* verilator unroll_disable */
    for (int entry = 0; entry < 8; entry++) begin
      if (!out_valid[8 * bank + entry]) begin
        inject_id = 5'(8 * bank + entry);
        inject_pending = 1;
        wait (!inject_pending);
        wait_cycles(1);
      end
    end
    wait_cycles(20);
    status_check(32'h1);
    write_status(32'h1);
    wait_quiet();
    check_counters();
    l2_depth = depth;
  endtask

  // first accesses after a core reset
  // the L2 model grants a credit and the driver offers a quad in the first allowed cycle by themselves
  task automatic after_core_reset();
    read_quads_in_flight();
    check_credits_used(150);
  endtask

  task automatic core_reset_at(string name);
    $display("core reset during %s at %.3f ns", name, $realtime);
    core_reset_pulse();
    after_core_reset();
  endtask

  task automatic run_reset_core();
    sector_t pool[$];
    real phases [4] = '{0.15, 0.35, 0.65, 0.85};
    logic [31:0] value;
    packet_t reply;
    bit lost;
    l2_delay_min = 8;
    l2_delay_max = 30;
    pool_of(pool, 220, 2, 16, 1);
    background_pool = pool;
    background_sectors = 4;
    background_on = 1;
    check_credits_used(150);
    wait_cycles(300);

    // phases of a request transfer
    /* verilator unroll_disable */
    foreach (phases[index]) begin
      do begin
        @(posedge core_clk);
        #(phases[index] * core_period);
      end while (!(req_valid && req_ready));
      core_reset_at("a request transfer");
      wait_cycles(100);
    end

    // right after a quad is taken
    do begin
      @(posedge core_clk);
      #(0.2 * core_period);
    end while (!(req_valid && req_ready));
    @(posedge core_clk);
    #(0.1 * core_period);
    core_reset_at("the cycle after a request transfer");
    wait_cycles(100);

    // L2 request, fill and credit, and a texel group
    do begin
      @(posedge core_clk);
      #(0.3 * core_period);
    end while (!l2_req_valid);
    core_reset_at("an L2 request");
    wait_cycles(60);
    do begin
      @(posedge core_clk);
      #(0.6 * core_period);
    end while (!l2_fill_valid);
    core_reset_at("an L2 fill");
    do begin
      @(posedge core_clk);
      #(0.4 * core_period);
    end while (!l2_req_credit);
    core_reset_at("an L2 credit");
    wait_cycles(100);
    do begin
      @(posedge core_clk);
      #(0.7 * core_period);
    end while (!texel_valid);
    core_reset_at("a texel group");
    wait_cycles(100);

    // ring accesses during a core reset
    #(0.3 * core_period);
    core_reset_assert();
    wait_ring_cycles(2);
    ring_access(0, QUADS, 0, value);
    if (value != 0) fail($sformatf("read during core reset returns %h", value));
    ring_access(1, CONTROL, 1, value);
    if (value != 0) fail($sformatf("write during core reset returns %h", value));
    wait_ring_cycles(6);
    #(0.35 * ring_period);
    core_reset_release();
    after_core_reset();
    read_check(CONTROL, 0);

    // a core reset in each ring cycle of a read
    /* verilator unroll_disable */
    for (int ring_offset = 0; ring_offset < 10; ring_offset++) begin
      int unsigned expected;
      background_on = 0;
      wait_quiet();
      for (int index = 0; index < 3; index++) send(random_list(pool, 4));
      wait_quiet();
      expected = groups_since_reset;
      ring_start(own_packet_of(0, QUADS, 0));
      wait (ring_sent);
      @(posedge ring_clk);
      wait_ring_cycles(ring_offset);
      #(0.45 * ring_period);
      background_on = 1;
      fork
        core_reset_pulse();
      join_none
      ring_finish(reply, lost);
      if (lost) fail("read crossing a core reset was lost");
      if (!reply_allowed(reply.data, expected))
        fail($sformatf("read crossing a core reset %0d ring cycles in returns %0d, expected %0d%s%s", ring_offset, reply.data, expected,
                       ring_value_ok ? "" : " not allowed", ring_zero_ok ? " or 0" : ""));
      wait (core_rst_n);
      after_core_reset();
    end

    background_on = 0;
    wait_quiet();
    check_counters();
  endtask

  task automatic run_reset_ring();
    sector_t pool[$];
    packet_t reply;
    bit lost;
    l2_delay_min = 8;
    l2_delay_max = 30;
    pool_of(pool, 230, 2, 16, 1);
    warm(pool);
    background_pool = pool;
    background_sectors = 4;
    gap_percent = 20;
    background_on = 1;

    /* verilator unroll_disable */
    for (int ring_offset = 0; ring_offset < 12; ring_offset++) begin
      wait_ring_cycles(3);
      if (ring_offset % 3 == 2) ring_start(own_packet_of(ring_offset % 2, ring_offset % 2 ? 9 : HITS, random32()));
      else if (ring_offset % 3 == 1) begin
        packet_t packet;
        packet = own_packet_of(0, 0, 0);
        packet.addr[11:5] = ~NODE_ID;
        ring_start(packet);
      end else ring_start(own_packet_of(0, HITS, 0));
      wait (ring_sent);
      wait_ring_cycles(ring_offset);
      #(0.35 * ring_period);

      // packets sent in reset must be dropped
      reset_packet = own_packet_of(1, CONTROL, 1);
      if (ring_offset % 2 == 1) reset_packet.addr[11:5] = ~NODE_ID;
      reset_packet_on = 1;
      fork
        ring_reset_pulse();
      join_none
      ring_finish(reply, lost);

      // first packet in the first allowed ring cycle
      ring_start(own_packet_of(0, MISSES, 0));
      wait (ring_rst_n);
      reset_packet_on = 0;
      ring_finish(reply, lost);
      if (lost) fail("first packet after a ring reset lost");
      else if (!reply_allowed(reply.data, l2_requests_since_reset))
        fail($sformatf("MISSES reads %0d after a ring reset, the L2 saw %0d requests", reply.data, l2_requests_since_reset));
      read_quads_in_flight();
      ring_foreign();
    end

    background_on = 0;
    gap_percent = 0;
    wait_quiet();
    check_counters();
  endtask

  task automatic run_reset_both();
    sector_t pool[$];
    packet_t reply;
    bit lost;
    l2_delay_min = 8;
    l2_delay_max = 30;
    pool_of(pool, 240, 2, 16, 1);
    background_pool = pool;
    background_sectors = 4;
    background_on = 1;
    check_credits_used(150);
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      wait_cycles(400);
      if (round == 3) begin
        ring_start(own_packet_of(0, QUADS, 0));
        wait (ring_sent);
        wait_ring_cycles(2);
      end
      @(posedge core_clk);
      #(0.3 * core_period);
      fork
        core_reset_pulse();
        begin
          if (round == 2) begin
            #(20.0 * core_period);
          end
          ring_reset_pulse();
        end
      join_none
      wait (!ring_rst_n);

      // the test bypass of both reset synchronizers, raised while both resets
      // are held, passes the same reset on, so every port must stay quiet
      if (round == 1) begin
        #(2.0 * core_period);
        scan_mode = 1'b1;
        #(20.0 * core_period);
        scan_mode = 1'b0;
      end
      if (round == 3) ring_finish(reply, lost);
      ring_start(own_packet_of(0, QUADS, 0));
      wait (core_rst_n && ring_rst_n);
      ring_finish(reply, lost);
      if (lost) fail("first packet after both resets lost");
      else if (!((reply.data <= groups_since_reset && ring_value_ok) || (reply.data == 0 && ring_zero_ok)))
        fail($sformatf("QUADS reads %0d after both resets, %0d groups left", reply.data, groups_since_reset));
      check_credits_used(150);
      ring_foreign();
      if (round == 1) begin
        background_on = 0;
        wait_quiet();
        check_counters();
        background_on = 1;
      end
    end
    background_on = 0;
    wait_quiet();
    check_counters();
  endtask

  task automatic run_random();
    sector_t pool[$];
    l2_delay_min = random_range(1, 10);
    l2_delay_max = random_range(20, 80);
    pool_of(pool, 250, random_range(3, 6), random_range(2, 16), random_range(1, 4));
    /* verilator unroll_disable */
    for (int block = 0; block < 12; block++) begin
      gap_percent = random_range(0, 2) == 0 ? random_range(0, 40) : 0;
      for (int index = 0; index < 30; index++) send(random_list(pool, random_range(0, 4) == 0 ? 16 : 4));
      case (random_range(0, 5))
        0: read_quads_in_flight();
        1: ring_foreign();
        2: read_check(random_range(5, 31), 0);
        3: if (block > 5) invalidate(0, 0);
        default: ;
      endcase
      if (block == 8) begin
        wait_cycles(random_range(10, 60));
        #(0.37 * core_period);
        core_reset_pulse();
        for (int index = 0; index < 24; index++) send(random_list(pool, 4));
        after_core_reset();
      end
    end
    gap_percent = 0;
    wait_quiet();
    check_counters();
  endtask

  // run
  initial begin
    string period_text;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stepping=%s", stepping));
    if ($value$plusargs("period_ns=%s", period_text)) core_period = period_text.atoreal();
    random_state = random_state ^ {32'(seed), ~32'(seed)};
    void'(random32());
    $display("test %s seed %0d stepping %s core period %.3f ns ring period %.3f ns", test_name, seed, stepping, core_period, ring_period);
    if (stepping != "A0" && stepping != "A1") begin
      fail($sformatf("unknown stepping %s", stepping));
      finish_now();
    end

    case (test_name)
      "workload": l2_depth = 8;
      "misses": l2_depth = 4;
      "registers": l2_depth = 5;
      "reset_core": l2_depth = 3;
      "pinning": l2_depth = 28;
      "random": l2_depth = random_range(3, 8);
      default: l2_depth = 6;
    endcase

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = ~ring_clk;
          #(ring_period / 2.0);
        end
      end
    join_none

    // power-up, both resets together
    core_reset_assert();
    #(core_reset_length() + 0.3);
    ring_rst_n = 1'b1;
    core_reset_release();

    case (test_name)
      "workload", "conflicts", "misses", "window", "pinning", "invalidate", "registers", "reset_core", "reset_ring", "reset_both",
      "random": started = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_now();
      end
    endcase
  end

  task automatic end_run();
    if (send_counts.size() != 0 || driving) fail($sformatf("%0d quads never taken", send_counts.size() + int'(driving)));
    if (expect_queue.size() != 0) fail($sformatf("%0d texel groups never arrived", expect_queue.size()));
    if (groups_received + quads_lost != quads_accepted)
      fail($sformatf("%0d quads accepted, %0d groups arrived and %0d lost in resets", quads_accepted, groups_received, quads_lost));
    finish_now();
  endtask

  // a process for each test keeps the simulator's generated functions small
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "conflicts") begin
      run_conflicts();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "misses") begin
      run_misses();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "window") begin
      run_window();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "pinning") begin
      run_pinning();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "invalidate") begin
      run_invalidate();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      run_registers();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      run_reset_core();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_ring") begin
      run_reset_ring();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_both") begin
      run_reset_both();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      run_random();
      end_run();
    end
  end

endmodule
