`timescale 1ns/1ps

module tex_cache_fill_tb;

  typedef logic [34:0] sector_t;
  typedef sector_t sector_list_t [$];

  typedef struct packed {
    logic [559:0] sector;
    logic [47:0]  word;
  } quad_t;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        ack;
    logic [11:0] addr;
    logic [31:0] data;
  } packet_t;

  localparam logic [6:0] NODE_ID = 7'h2d;
  localparam int STATUS = 1;
  localparam int MAX_FAILS = 10;
  localparam int CYCLE_LIMIT = 60000;

  // run settings
  string test_name = "stale_fill";
  string stepping = "A0";
  int unsigned seed = 1;
  real core_period = 1.0;
  real ring_period = 10.01;
  real ring_phase = 3.737;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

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
    .scan_mode     (1'b0),
    .scan_in       (23'd0),
    .scan_out      (scan_out)
  );

  // random numbers
  logic [63:0] random_state = 64'h6a09_e667_f3bc_c908;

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

  function automatic logic [255:0] random_sector_data();
    logic [255:0] data;
    for (int word = 0; word < 8; word++) data[32*word +: 32] = random32();
    return data;
  endfunction

  // every fill carries its own data, so a group shows which fill it was read from
  function automatic logic [255:0] sector_data(sector_t sector, int unsigned serial);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      logic [63:0] mix;
      mix = {sector, 3'(word), 26'(serial)} ^ 64'h5851_f42d_4c95_7f2d;
      mix = mix * 64'h9e37_79b9_7f4a_7c15;
      mix = mix ^ (mix >> 29);
      mix = mix * 64'hbf58_476d_1ce4_e5b9;
      data[32*word +: 32] = mix[63:32] ^ mix[31:0];
    end
    return data;
  endfunction

  function automatic sector_t sector_of(int tag, int set, int bank, int part);
    return {27'(tag), 4'(set), 2'(bank), 2'(part)};
  endfunction

  // every listed sector lands on at least one slot, the rest are drawn from the list
  function automatic quad_t make_quad(sector_t list[$]);
    quad_t quad;
    int order [16];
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
      pick = (order[slot] < list.size()) ? order[slot] : random_range(0, list.size() - 1);
      quad.sector[35*slot +: 35] = list[pick];
      quad.word[3*slot +: 3] = 3'(random_range(0, 7));
    end
    return quad;
  endfunction

  // bench state
  int unsigned cycle = 0;
  int core_edges = 0;
  int ring_edges = 0;
  int fail_count = 0;
  bit finishing = 0;
  bit started = 0;
  bit checking = 0;

  sector_t     send_sectors[$];
  int          send_counts[$];
  quad_t       held_quad = '0;
  bit          driving = 0;
  quad_t       expect_queue[$];
  int          inflight_sectors [sector_t];
  int unsigned quads_taken = 0;
  int unsigned groups_received = 0;
  int unsigned quads_lost = 0;

  // L2 model
  int           l2_depth = 2;
  int           fill_delay_min = 1;
  int           fill_delay_max = 12;
  bit           first_cycle_only = 0;
  bit           fill_hold = 0;
  bit           credit_hold = 0;
  int           credit_owed = 0;
  int           credit_avail = 0;
  bit           out_valid [32];
  sector_t      out_sector [32];
  int unsigned  out_due [32];
  int unsigned  out_cycle [32];
  bit           outstanding [sector_t];
  bit           requested [32];
  int unsigned  requests_since_reset = 0;
  int unsigned  requests_total = 0;
  int unsigned  fills_total = 0;
  int unsigned  stale_total = 0;
  int unsigned  fill_serial = 0;
  logic [255:0] fill_data_of [sector_t];
  logic [4:0]   inject_queue[$];

  // ring master
  packet_t     ring_packet = '0;
  bit          ring_request = 0;
  bit          ring_waiting = 0;
  bit          ring_done = 0;
  int          ring_waited = 0;
  logic [31:0] ring_reply = '0;

  // failures and the end of a run
  function automatic void finish_now();
    if (finishing) return;
    finishing = 1;
    $display("quads taken %0d, groups %0d, lost in resets %0d, L2 requests %0d, fills %0d, stale fills %0d", quads_taken,
             groups_received, quads_lost, requests_total, fills_total, stale_total);
    if (fail_count == 0 && groups_received > 0 && stale_total + fills_total > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      if (fail_count == 0) $display("BENCH FAIL: cycle %0d: the run delivered no group or sent no fill", cycle);
      $fatal(1, "%0d checks failed", fail_count);
    end
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    fail_count++;
    if (fail_count >= MAX_FAILS) finish_now();
  endfunction

  // scoreboard
  function automatic void unique_of(quad_t quad, ref sector_t list[$]);
    list.delete();
    for (int slot = 0; slot < 16; slot++) begin
      bit seen;
      seen = 0;
      foreach (list[index]) if (list[index] == quad.sector[35*slot +: 35]) seen = 1;
      if (!seen) list.push_back(quad.sector[35*slot +: 35]);
    end
  endfunction

  function automatic void take_quad(quad_t quad);
    sector_t list[$];
    expect_queue.push_back(quad);
    quads_taken++;
    if (expect_queue.size() > 16) fail($sformatf("%0d quads in flight, at most 16 are allowed", expect_queue.size()));
    unique_of(quad, list);
    foreach (list[index]) begin
      if (inflight_sectors.exists(list[index])) inflight_sectors[list[index]]++;
      else inflight_sectors[list[index]] = 1;
    end
  endfunction

  // every texel must be its word of the fill that the sector's own request received
  function automatic void take_group();
    quad_t quad;
    sector_t list[$];
    int bad;
    if (expect_queue.size() == 0) begin
      fail("texel group with no quad in flight");
      return;
    end
    quad = expect_queue.pop_front();
    bad = 0;
    for (int slot = 0; slot < 16; slot++) begin
      sector_t sector;
      logic [2:0] word;
      logic [31:0] got;
      sector = quad.sector[35*slot +: 35];
      word = quad.word[3*slot +: 3];
      got = texel_data[32*slot +: 32];
      if (!fill_data_of.exists(sector)) begin
        if (bad < 2) fail($sformatf("group %0d slot %0d: sector %h delivered before its fill was sent", groups_received, slot, sector));
        bad++;
      end else if (got !== fill_data_of[sector][32*word +: 32]) begin
        if (bad < 2)
          fail($sformatf("group %0d slot %0d: sector %h word %0d reads %h, its fill carried %h", groups_received, slot, sector, word,
                         got, fill_data_of[sector][32*word +: 32]));
        bad++;
      end
    end
    unique_of(quad, list);
    foreach (list[index]) begin
      if (inflight_sectors.exists(list[index])) begin
        inflight_sectors[list[index]]--;
        if (inflight_sectors[list[index]] == 0) inflight_sectors.delete(list[index]);
      end
    end
    groups_received++;
  endfunction

  // L2 request port
  function automatic void take_l2_request();
    int id;
    sector_t sector;
    id = int'(l2_req_id);
    sector = l2_req_sector;
    if (credit_avail <= 0) fail($sformatf("L2 request for sector %h (id %0d) sent without a credit", sector, id));
    credit_avail--;
    if (l2_req_id[4:3] != sector[3:2])
      fail($sformatf("L2 request id %0d names bank %0d for sector %h of bank %0d", id, l2_req_id[4:3], sector, sector[3:2]));
    if (out_valid[id]) fail($sformatf("L2 request id %0d used again while outstanding for sector %h", id, out_sector[id]));
    if (outstanding.exists(sector)) fail($sformatf("sector %h requested from L2 while already outstanding", sector));
    if (!inflight_sectors.exists(sector)) fail($sformatf("L2 request for sector %h, which no quad in flight needs", sector));
    out_valid[id] = 1;
    out_sector[id] = sector;
    out_cycle[id] = cycle;
    out_due[id] = cycle + 32'(random_range(fill_delay_min, fill_delay_max));
    outstanding[sector] = 1;
    requested[id] = 1;
    requests_since_reset++;
    requests_total++;

    // the buffer slot is freed at once, apart from the fill-table id
    credit_owed++;
  endfunction

  // Stale fills go first and carry random data. A request's own fill is sent when it is due,
  // one per cycle, and its data is kept for the groups that read the sector.
  function automatic void drive_l2();
    int chosen;
    int due;
    l2_fill_valid_q <= 1'b0;
    l2_fill_id <= 5'(random32());
    l2_fill_data <= random_sector_data();
    l2_credit_q <= 1'b0;
    if (!core_rst_n) return;

    if (inject_queue.size() != 0) begin
      l2_fill_valid_q <= 1'b1;
      l2_fill_id <= inject_queue.pop_front();
      stale_total++;
    end else if (!fill_hold) begin
      chosen = -1;
      due = 0;
      for (int id = 0; id < 32; id++) begin
        if (out_valid[id] && out_due[id] <= cycle) begin
          due++;
          if (random_range(1, due) == 1) chosen = id;
        end
      end
      if (chosen >= 0) begin
        logic [255:0] data;
        if (first_cycle_only && cycle != out_cycle[chosen])
          fail($sformatf("the fill of id %0d leaves %0d cycles late", chosen, cycle - out_cycle[chosen]));
        fill_serial++;
        data = sector_data(out_sector[chosen], fill_serial);
        l2_fill_valid_q <= 1'b1;
        l2_fill_id <= 5'(chosen);
        l2_fill_data <= data;
        fill_data_of[out_sector[chosen]] = data;
        outstanding.delete(out_sector[chosen]);
        out_valid[chosen] = 0;
        fills_total++;
      end
    end

    if (core_edges >= 8 && credit_owed > 0 && !credit_hold) begin
      l2_credit_q <= 1'b1;
      credit_owed--;
    end
  endfunction

  // request driver
  function automatic void send(sector_list_t list);
    foreach (list[index]) send_sectors.push_back(list[index]);
    send_counts.push_back(list.size());
  endfunction

  function automatic void send_one(sector_t sector);
    send_sectors.push_back(sector);
    send_counts.push_back(1);
  endfunction

  function automatic void drive_request();
    if (!driving && send_counts.size() != 0) begin
      sector_t list[$];
      for (int count = send_counts.pop_front(); count > 0; count--) list.push_back(send_sectors.pop_front());
      held_quad = make_quad(list);
      driving = 1;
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
  // outputs are read as they stood before the edge, and inputs change after it
  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) core_edges = 0;
    else if (core_edges < 1000) core_edges++;

    if (checking && !core_rst_n && (req_ready || texel_valid || l2_req_valid))
      fail($sformatf("port active in core reset: req_ready %b texel_valid %b l2_req_valid %b", req_ready, texel_valid, l2_req_valid));
    if (checking && core_rst_n && $isunknown({req_ready, texel_valid, l2_req_valid}))
      fail($sformatf("unknown control output: req_ready %b texel_valid %b l2_req_valid %b", req_ready, texel_valid, l2_req_valid));

    if (checking && core_rst_n) begin
      if (texel_valid) take_group();
      if (driving && req_ready) begin
        take_quad(held_quad);
        driving = 0;
      end
      if (l2_req_valid) take_l2_request();
    end
    if (l2_req_credit) credit_avail++;
    drive_request();
    drive_l2();

    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: the run is longer than %0d cycles", CYCLE_LIMIT));
      finish_now();
    end
  end

  // ring master, one packet at a time
  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_edges = 0;
    else if (ring_edges < 1000) ring_edges++;

    if (ring_waiting && ring_rst_n) begin
      if (ring_out_valid === 1'b1 && ring_out_ack === 1'b1 && ring_out_addr === ring_packet.addr && ring_out_write === ring_packet.write) begin
        ring_reply = ring_out_data;
        ring_waiting = 0;
        ring_done = 1;
      end else begin
        ring_waited++;
        if (ring_waited > 20) begin
          fail($sformatf("no ring reply to packet %h in 20 ring cycles", ring_packet));
          ring_reply = 'x;
          ring_waiting = 0;
          ring_done = 1;
        end
      end
    end

    if (ring_request && ring_rst_n && ring_edges >= 3) begin
      {ring_in_valid, ring_in_write, ring_in_ack, ring_in_addr, ring_in_data} <= ring_packet;
      ring_request = 0;
      ring_waiting = 1;
      ring_waited = 0;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_write <= random32() % 2 == 1;
      ring_in_ack <= random32() % 2 == 1;
      ring_in_addr <= 12'(random32());
      ring_in_data <= random32();
    end
  end

  task automatic ring_access(bit write, int offset, logic [31:0] data, output logic [31:0] result);
    ring_packet.valid = 1'b1;
    ring_packet.write = write;
    ring_packet.ack = 1'b0;
    ring_packet.addr = {NODE_ID, 5'(offset)};
    ring_packet.data = write ? data : random32();
    ring_done = 0;
    ring_request = 1;
    wait (ring_done);
    result = ring_reply;
  endtask

  // STATUS.FILL_UNEXPECTED as given and the other flags clear, REPLAY_FULL only in A0
  task automatic status_check(bit fill_unexpected, string name);
    logic [31:0] value;
    logic [31:0] mask;
    ring_access(0, STATUS, 0, value);
    mask = stepping == "A1" ? 32'hffff_fff7 : 32'hffff_ffff;
    if ((value & mask) !== 32'(fill_unexpected))
      fail($sformatf("%s: STATUS reads %h, expected FILL_UNEXPECTED %0d and no other flag", name, value, fill_unexpected));
  endtask

  task automatic status_clear();
    logic [31:0] value;
    ring_access(1, STATUS, 32'h1, value);
  endtask

  // resets
  function automatic void flush_core_state();
    quads_lost += expect_queue.size();
    expect_queue.delete();
    inflight_sectors.delete();
    for (int id = 0; id < 32; id++) begin
      out_valid[id] = 0;
      requested[id] = 0;
    end
    outstanding.delete();
    fill_data_of.delete();
    inject_queue.delete();
    credit_avail = 0;
    credit_owed = l2_depth;
    requests_since_reset = 0;
  endfunction

  function automatic real core_reset_length();
    return (64.0 * core_period > 5.0 * ring_period) ? 64.0 * core_period : 5.0 * ring_period;
  endfunction

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    flush_core_state();
    #(core_reset_length());
    core_rst_n = 1'b1;
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // the ring sees a core reset 2 or 3 ring cycles late, so it is left alone until then
  task automatic wait_after_reset();
    wait_cycles(20);
    repeat (8) @(posedge ring_clk);
    @(negedge core_clk);
  endtask

  task automatic wait_quiet(string name);
    int waited;
    waited = 0;
    while (send_counts.size() != 0 || driving || expect_queue.size() != 0 || outstanding.size() != 0 || credit_owed != 0 ||
           inject_queue.size() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%s: traffic did not drain (%0d quads in flight, %0d fills outstanding)", name, expect_queue.size(),
                       outstanding.size()));
        finish_now();
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_requests(int unsigned count, string name);
    int waited;
    waited = 0;
    while (requests_since_reset < count && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    if (requests_since_reset < count) fail($sformatf("%s: %0d of %0d L2 requests sent", name, requests_since_reset, count));
  endtask

  // A stale fill must be dropped and set FILL_UNEXPECTED, and a write of 1 must clear it.
  task automatic stale_fill(logic [4:0] id, string name);
    string what;
    what = $sformatf("%s, stale fill for id %0d", name, id);
    inject_queue.push_back(id);
    wait (inject_queue.size() == 0);
    wait_cycles(12);
    status_check(1, what);
    status_clear();
    status_check(0, $sformatf("%s, after the clear", what));
  endtask

  function automatic void shuffle(ref logic [4:0] list[$]);
    for (int index = list.size() - 1; index > 0; index--) begin
      int other;
      logic [4:0] keep;
      other = random_range(0, index);
      keep = list[index];
      list[index] = list[other];
      list[other] = keep;
    end
  endfunction

  // Misses of one bank while the L2 withholds its credits: the first ones leave with the
  // credits the block holds and keep their fills, the next two wait in the top's buffer of
  // that bank and the rest in the bank. Every other id of the bank gets a stale fill, then
  // each request leaves and takes its own fill. A re-read of every sector must hit.
  // The L2 side first frees more_credits further slots, so that later entries of the
  // fill table are the ones that wait in the top's buffer.
  task automatic held_round(int bank, int tag, sector_list_t earlier, int more_credits, string name);
    sector_t held[$];
    logic [4:0] stale[$];
    int unsigned requests_before;
    int leaving;
    wait_quiet(name);
    status_check(0, $sformatf("%s, before the held requests", name));
    credit_owed += more_credits;
    wait_quiet(name);
    fill_hold = 1;
    credit_hold = 1;
    leaving = credit_avail;
    requests_before = requests_since_reset;
    for (int set = 0; set < leaving + 4; set++) held.push_back(sector_of(tag + set / 8, 8 + set % 8, bank, set % 4));
    foreach (held[index]) send_one(held[index]);
    wait_requests(requests_before + 32'(leaving), name);
    wait (send_counts.size() == 0 && !driving);
    wait_cycles(40);
    if (requests_since_reset != requests_before + 32'(leaving))
      fail($sformatf("%s: %0d L2 requests left with %0d credits", name, requests_since_reset - requests_before, leaving));

    for (int entry = 0; entry < 8; entry++) if (!out_valid[8 * bank + entry]) stale.push_back(5'(8 * bank + entry));
    shuffle(stale);
    /* verilator unroll_disable */
    foreach (stale[index]) stale_fill(stale[index], name);

    fill_hold = 0;
    credit_hold = 0;
    wait_quiet(name);
    status_check(0, $sformatf("%s, after the own fills", name));

    // re-read, no new L2 request
    requests_before = requests_since_reset;
    foreach (earlier[index]) send_one(earlier[index]);
    foreach (held[index]) send_one(held[index]);
    wait_quiet(name);
    if (requests_since_reset != requests_before)
      fail($sformatf("%s: %0d L2 requests on the re-read, every sector was filled", name, requests_since_reset - requests_before));
  endtask

  // tests
  // every id of the bank is used once with its fills held, so that each of them later
  // comes back in a request that waits inside the block; the L2 side then frees two more
  // slots for each further pass, so that two, four and six requests leave and entries 2 to 7
  // each wait in the top's buffer once
  task automatic run_stale_fill();
    /* verilator unroll_disable */
    for (int pass = 0; pass < 3; pass++) begin
      int banks [4] = '{0, 1, 2, 3};
      for (int index = 3; index > 0; index--) begin
        int other;
        int keep;
        other = random_range(0, index);
        keep = banks[index];
        banks[index] = banks[other];
        banks[other] = keep;
      end
      /* verilator unroll_disable */
      for (int round = 0; round < 4; round++) begin
        sector_t first[$];
        int unsigned requests_before;
        string name;
        int bank;
        int tag;
        bank = banks[round];
        tag = 1000 + 16 * (4 * pass + round);
        name = $sformatf("bank %0d, pass %0d", bank, pass);
        first.delete();
        wait_quiet(name);
        requests_before = requests_since_reset;
        fill_hold = 1;
        for (int set = 0; set < 8; set++) first.push_back(sector_of(tag, set, bank, random_range(0, 3)));
        foreach (first[index]) send_one(first[index]);
        wait_requests(requests_before + 8, name);
        for (int entry = 0; entry < 8; entry++)
          if (!out_valid[8 * bank + entry]) fail($sformatf("%s: id %0d not in use with eight misses outstanding", name, 8 * bank + entry));
        fill_hold = 0;
        held_round(bank, tag + 1, first, (pass > 0 && round == 0) ? 2 : 0, name);
      end
    end
  endtask

  // every fill in the cycle after its request
  task automatic run_first_cycle_fill();
    sector_t pool[$];
    for (int index = 0; index < 128; index++) pool.push_back(sector_of(500 + index / 64, (index / 8) % 8, index % 4, (index / 4) % 2));
    status_check(0, "first-cycle fills, after reset");
    fill_delay_min = 0;
    fill_delay_max = 0;
    first_cycle_only = 1;
    /* verilator unroll_disable */
    for (int index = 0; index < 48; index++) begin
      sector_t list[$];
      for (int count = random_range(1, 6); count > 0; count--) begin
        sector_t sector;
        bit seen;
        sector = pool[random_range(0, pool.size() - 1)];
        seen = 0;
        foreach (list[other]) if (list[other] == sector) seen = 1;
        if (!seen) list.push_back(sector);
      end
      send(list);
    end
    wait_quiet("first-cycle fills");
    first_cycle_only = 0;
    if (requests_since_reset < 32) fail($sformatf("first-cycle fills: only %0d L2 requests", requests_since_reset));
    status_check(0, "first-cycle fills, at the end");
  endtask

  // ids that no request has used since reset, one in each bank, after a first request left
  task automatic run_unrequested_fill();
    sector_t pool[$];
    int first_bank;
    first_bank = random_range(0, 3);
    send_one(sector_of(600, 2, first_bank, 1));
    wait_quiet("unrequested fills, first request");
    status_check(0, "unrequested fills, first request");
    /* verilator unroll_disable */
    for (int bank = 0; bank < 4; bank++) begin
      int entry;
      do entry = random_range(0, 7); while (requested[8 * bank + entry]);
      stale_fill(5'(8 * bank + entry), "never requested");
    end

    for (int index = 0; index < 64; index++) pool.push_back(sector_of(601 + index / 32, (index / 4) % 8, index % 4, 0));
    /* verilator unroll_disable */
    for (int index = 0; index < 24; index++) begin
      sector_t list[$];
      for (int bank = 0; bank < 4; bank++) if (random_range(0, 1) == 1) list.push_back(pool[4 * random_range(0, 15) + bank]);
      if (list.size() == 0) list.push_back(pool[random_range(0, 63)]);
      send(list);
    end
    send_one(sector_of(600, 2, first_bank, 1));
    wait_quiet("unrequested fills, traffic");
    status_check(0, "unrequested fills, after traffic");
  endtask

  // the eight requests of one bank leave and a core reset comes before their fills
  task automatic run_fill_after_reset();
    sector_t first[$];
    sector_t none[$];
    logic [4:0] before_reset[$];
    int bank;
    int other_bank;
    bank = random_range(0, 3);
    other_bank = (bank + random_range(1, 3)) % 4;
    fill_hold = 1;
    for (int set = 0; set < 8; set++) first.push_back(sector_of(700, set, bank, random_range(0, 3)));
    foreach (first[index]) send_one(first[index]);
    send_one(sector_of(700, 9, other_bank, 2));
    wait_requests(9, "before the reset");
    wait_cycles(random_range(0, 20));
    for (int id = 0; id < 32; id++) if (out_valid[id] && id / 8 == other_bank) before_reset.push_back(5'(id));
    #(0.37 * core_period);
    core_reset_pulse();
    fill_hold = 0;
    wait_after_reset();
    status_check(0, "after the core reset");

    // a request of another bank leaves first, as fills may only follow one
    send_one(sector_of(701, 3, other_bank, 0));
    wait_quiet("first request after the reset");
    status_check(0, "first request after the reset");
    held_round(bank, 702, none, 0, $sformatf("bank %0d after the reset", bank));

    // the other bank's id from before the reset, whose entry has been used and freed since
    if (before_reset.size() == 0) fail("the other bank had no request outstanding at the reset");
    /* verilator unroll_disable */
    foreach (before_reset[index]) stale_fill(before_reset[index], "other bank after the reset");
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
    $display("fill test %s seed %0d stepping %s core period %.3f ns", test_name, seed, stepping, core_period);
    if (stepping != "A0" && stepping != "A1") begin
      fail($sformatf("unknown stepping %s", stepping));
      finish_now();
    end
    if (test_name == "first_cycle_fill") l2_depth = 4;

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
    flush_core_state();
    #(core_reset_length() + 0.3);
    checking = 1;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_after_reset();

    case (test_name)
      "stale_fill", "first_cycle_fill", "unrequested_fill", "fill_after_reset": started = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_now();
      end
    endcase
  end

  task automatic end_run();
    wait_quiet("end of run");
    if (groups_received + quads_lost != quads_taken)
      fail($sformatf("%0d quads taken, %0d groups arrived and %0d lost in resets", quads_taken, groups_received, quads_lost));
    finish_now();
  endtask

  // a process for each test keeps the simulator's generated functions small
  initial begin
    wait (started);
    if (test_name == "stale_fill") begin
      run_stale_fill();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "first_cycle_fill") begin
      run_first_cycle_fill();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "unrequested_fill") begin
      run_unrequested_fill();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fill_after_reset") begin
      run_fill_after_reset();
      end_run();
    end
  end

endmodule
