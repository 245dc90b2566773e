`timescale 1ns/1ps
`include "tex_defines.svh"

module tex_coalescer_tb;

  typedef logic [34:0] sector_t;

  typedef struct packed {
    logic [32:0] addr;
    logic [15:0] mask;
    logic [3:0]  quad;
  } request_t;

  localparam int MAX_FAILS = 10;
  localparam int REPLAY_ENTRIES = `TEX_REPLAY_ENTRIES;

  string test_name = "traffic";
  string stepping = "A0";
  int unsigned seed = 1;
  real period = 1.0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  logic         req_valid = 1'b0;
  logic [559:0] req_sector = '0;
  logic [47:0]  req_word = '0;
  logic         req_ready;
  logic         block = 1'b0;
  logic         quad_retire = 1'b0;
  logic         rec_valid;
  logic [47:0]  rec_word;
  logic [3:0]   issue_valid;
  logic [131:0] issue_addr;
  logic [63:0]  issue_mask;
  logic [15:0]  issue_quad;
  logic [3:0]   issue_credit = '0;
  logic         idle;
  logic         status_replay_full;
  logic         status_clear = 1'b0;
  logic [3:0]   scan_out;

  tex_coalescer dut (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .req_valid         (req_valid),
    .req_sector        (req_sector),
    .req_word          (req_word),
    .req_ready         (req_ready),
    .block             (block),
    .quad_retire       (quad_retire),
    .rec_valid         (rec_valid),
    .rec_word          (rec_word),
    .issue_valid       (issue_valid),
    .issue_addr        (issue_addr),
    .issue_mask        (issue_mask),
    .issue_quad        (issue_quad),
    .issue_credit      (issue_credit),
    .idle              (idle),
    .status_replay_full(status_replay_full),
    .status_clear      (status_clear)
  );

  // random numbers
  logic [63:0] random_state = 64'h5851_f42d_4c95_7f2d;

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

  function automatic sector_t sector_of(int tag, int set, int bank, int part);
    return {27'(tag), 4'(set), 2'(bank), 2'(part)};
  endfunction

  // bench state
  int unsigned cycle = 0;
  int fail_count = 0;
  bit finishing = 0;
  bit in_reset = 1;
  int reset_left = 6;
  bit reset_wanted = 1;
  int unsigned reset_sample = 0;
  int unsigned release_sample = 32'hffff_0000;

  sector_t     send_lists[$][$];
  bit          driving = 0;
  logic [559:0] held_sector;
  logic [47:0] held_word;
  int          gap_percent = 0;
  bit          background_on = 0;
  int          background_most = 4;
  sector_t     pool[$];

  logic [3:0]  next_tag = '0;
  request_t    expected [4][$];
  int unsigned pending_requests = 0;
  int unsigned quad_requests [16];
  logic [47:0] record_queue[$];
  int unsigned issued_quads[$];
  int unsigned retire_due[$];
  int unsigned inflight = 0;
  int unsigned credit_due [4][$];
  bit          credit_hold [4];
  int          credit_delay_max = 10;
  int unsigned taken = 0;
  int unsigned issued = 0;
  int unsigned quiet_samples = 0;
  bit          taken_last = 0;
  logic [131:0] issue_addr_last;
  logic [63:0]  issue_mask_last;
  logic [15:0]  issue_quad_last;

  // the sticky flag: known clear, known set, or unknown after traffic that may fill the queue
  bit          flag_known = 1;
  bit          flag_expected = 0;
  bit          flag_free = 0;
  bit          clear_request = 0;
  int unsigned clear_sample = 0;
  bit          clear_hold_set = 0;
  bit          watch_fill = 0;
  bit          fill_seen = 0;
  int unsigned fill_sample = 0;

  function automatic void finish_now();
    if (finishing) return;
    finishing = 1;
    $display("quads taken %0d, requests issued %0d", taken, issued);
    if (fail_count == 0 && taken > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      if (fail_count == 0) $display("BENCH FAIL: cycle %0d: no quad was taken", cycle);
      $fatal(1, "%0d checks failed", fail_count);
    end
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    fail_count++;
    if (fail_count >= MAX_FAILS) finish_now();
  endfunction

  function automatic void flush();
    for (int bank = 0; bank < 4; bank++) begin
      expected[bank].delete();
      credit_due[bank].delete();
    end
    record_queue.delete();
    issued_quads.delete();
    retire_due.delete();
    pending_requests = 0;
    inflight = 0;
    next_tag = '0;
    flag_known = 1;
    flag_expected = 0;
    flag_free = 0;
    clear_request = 0;
    watch_fill = 0;
  endfunction

  // one request per distinct sector, in texel order, with the slots that share it
  function automatic void take_quad();
    sector_t sectors [16];
    bit      done [16];
    int      count;
    for (int slot = 0; slot < 16; slot++) begin
      sectors[slot] = held_sector[35*slot +: 35];
      done[slot] = 0;
    end
    count = 0;
    for (int slot = 0; slot < 16; slot++) begin
      request_t request;
      if (done[slot]) continue;
      request.addr = {sectors[slot][34:4], sectors[slot][1:0]};
      request.mask = '0;
      request.quad = next_tag;
      for (int other = slot; other < 16; other++) begin
        if (sectors[other] == sectors[slot]) begin
          request.mask[other] = 1'b1;
          done[other] = 1;
        end
      end
      expected[sectors[slot][3:2]].push_back(request);
      count++;
    end
    quad_requests[next_tag] = 32'(count);
    pending_requests += 32'(count);
    record_queue.push_back(held_word);
    next_tag++;
    inflight++;
    taken++;
    if (inflight > 16) fail($sformatf("%0d quads in flight, at most 16 are allowed", inflight));
  endfunction

  function automatic void take_issue(int bank);
    request_t request;
    request_t got;
    got.addr = issue_addr[33*bank +: 33];
    got.mask = issue_mask[16*bank +: 16];
    got.quad = issue_quad[4*bank +: 4];
    if (expected[bank].size() == 0) begin
      fail($sformatf("bank %0d issue %h with no request expected", bank, got));
      return;
    end
    request = expected[bank].pop_front();
    if (got !== request) fail($sformatf("bank %0d issue addr %h mask %h quad %0d, expected addr %h mask %h quad %0d", bank, got.addr,
                                        got.mask, got.quad, request.addr, request.mask, request.quad));
    quad_requests[request.quad]--;
    if (quad_requests[request.quad] == 0) retire_due.push_back(cycle + 32'(random_range(3, 20)));
    pending_requests--;
    issued++;
    if (!credit_hold[bank]) credit_due[bank].push_back(cycle + 32'(random_range(1, credit_delay_max)));
    else credit_due[bank].push_back(32'hffff_ffff);
  endfunction

  function automatic void check_reset_outputs();
    if (req_ready !== 1'b0 || rec_valid !== 1'b0 || issue_valid !== 4'd0 || idle !== 1'b1 || status_replay_full !== 1'b0)
      fail($sformatf("in reset: req_ready %b rec_valid %b issue_valid %b idle %b status_replay_full %b", req_ready, rec_valid,
                     issue_valid, idle, status_replay_full));
  endfunction

  // STATUS.REPLAY_FULL at the partition port
  // A0 holds the flag at 0. In A1 the queue fills at the edge of the crowded
  // quad's first issue, and the flag follows one edge later.
  function automatic void check_flag();
    bit a1;
    a1 = stepping == "A1";
    if (watch_fill && fill_seen && cycle == fill_sample && a1 && status_replay_full !== 1'b0)
      fail("status_replay_full set before the replay queue filled");
    if (watch_fill && fill_seen && cycle == fill_sample + 1) begin
      if (a1 && status_replay_full !== 1'b1) fail("status_replay_full not set in the cycle after the replay queue filled");
      flag_known = 1;
      flag_expected = a1;
      watch_fill = 0;
    end

    // a clear in a cycle with the queue full leaves the flag set
    if (clear_request && cycle <= clear_sample + 2) begin
      if (a1 && flag_expected && status_replay_full !== 1'b1) fail("status_replay_full fell before its clear took effect");
    end else if (clear_request) begin
      flag_expected = a1 && clear_hold_set;
      flag_known = 1;
      clear_request = 0;
    end

    if (!a1 && status_replay_full !== 1'b0) fail($sformatf("status_replay_full %b in A0", status_replay_full));
    else if (flag_known && !flag_free && status_replay_full !== flag_expected)
      fail($sformatf("status_replay_full %b, expected %b", status_replay_full, flag_expected));
  endfunction

  // drivers
  function automatic void drive_reset();
    if (reset_wanted) begin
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

  // the quad on the pins stays until it is taken, also into a reset
  function automatic void drive_request();
    if (!driving && !in_reset) begin
      if (send_lists.size() == 0 && background_on) begin
        sector_t list[$];
        for (int index = random_range(1, background_most); index > 0; index--) list.push_back(pool[random_range(0, pool.size() - 1)]);
        send_lists.push_back(list);
      end
      if (send_lists.size() != 0 && random_range(0, 99) >= gap_percent) begin
        sector_t list[$];
        list = send_lists.pop_front();
        for (int slot = 0; slot < 16; slot++) begin
          held_sector[35*slot +: 35] = slot < list.size() ? list[slot] : list[random_range(0, list.size() - 1)];
          held_word[3*slot +: 3] = 3'(random32());
        end
        driving = 1;
      end
    end
    req_valid <= driving;
    req_sector <= driving ? held_sector : {18{random32()}};
    req_word <= driving ? held_word : 48'(random32());
  endfunction

  function automatic void drive_returns();
    issue_credit <= '0;
    quad_retire <= 1'b0;
    status_clear <= 1'b0;
    if (in_reset) return;
    for (int bank = 0; bank < 4; bank++) begin
      if (credit_due[bank].size() != 0 && credit_hold[bank] && credit_due[bank][0] == 32'hffff_ffff) continue;
      if (credit_due[bank].size() != 0 && credit_due[bank][0] <= cycle) begin
        issue_credit[bank] <= 1'b1;
        void'(credit_due[bank].pop_front());
      end
    end
    if (retire_due.size() != 0 && retire_due[0] <= cycle) begin
      quad_retire <= 1'b1;
      void'(retire_due.pop_front());
      inflight--;
    end
  endfunction

  always @(posedge core_clk) begin
    bit took;
    cycle++;
    took = 0;

    // reset values from the second edge after the pin falls until the first edge after it rises
    if (cycle >= reset_sample + 3 && cycle <= release_sample + 2) check_reset_outputs();

    if (!in_reset && cycle > release_sample + 2) begin
      if ($isunknown({req_ready, rec_valid, issue_valid, idle, status_replay_full})) fail("unknown control output");

      // one record per quad, in the cycle after it was taken
      if (rec_valid !== taken_last) fail($sformatf("rec_valid %b, a quad was%s taken in the cycle before", rec_valid,
                                                   taken_last ? "" : " not"));
      if (rec_valid === 1'b1 && record_queue.size() != 0) begin
        logic [47:0] words;
        words = record_queue.pop_front();
        if (rec_word !== words) fail($sformatf("rec_word %h, expected %h", rec_word, words));
      end

      // issues, and the issue fields hold between them
      for (int bank = 0; bank < 4; bank++) begin
        if (issue_valid[bank] === 1'b1) take_issue(bank);
        else if (issue_addr[33*bank +: 33] !== issue_addr_last[33*bank +: 33] || issue_mask[16*bank +: 16] !== issue_mask_last[16*bank +: 16] ||
                 issue_quad[4*bank +: 4] !== issue_quad_last[4*bank +: 4])
          fail($sformatf("bank %0d issue fields changed without an issue", bank));
      end
      if (watch_fill && !fill_seen && issue_valid[0] === 1'b1) begin
        fill_seen = 1;
        fill_sample = cycle;
      end

      // idle follows the take by one edge, and stays 0 while a request of a taken quad is held
      if ((taken_last || pending_requests != 0 || issue_valid != 0) && idle !== 1'b0)
        fail($sformatf("idle %b with %0d requests held and issue_valid %b", idle, pending_requests, issue_valid));
      quiet_samples = (!taken_last && pending_requests == 0 && issue_valid == 0) ? quiet_samples + 1 : 0;
      if (quiet_samples > 2 && idle !== 1'b1) fail($sformatf("idle %b with the coalescer empty for %0d cycles", idle, quiet_samples));

      check_flag();

      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        take_quad();
        took = 1;
        driving = 0;
      end
    end
    taken_last = took;
    issue_addr_last = issue_addr;
    issue_mask_last = issue_mask;
    issue_quad_last = issue_quad;

    // a quad offered in the cycle that a reset starts stays on the pins through it
    drive_request();
    drive_reset();
    drive_returns();
    if (clear_request && cycle == clear_sample) status_clear <= 1'b1;
  end

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while ((send_lists.size() != 0 || driving || pending_requests != 0 || retire_due.size() != 0) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail("the coalescer did not drain");
      finish_now();
    end
    wait_cycles(20);
  endtask

  task automatic reset_for(int cycles);
    reset_left = cycles;
    reset_wanted = 1;
    wait (!reset_wanted);
    wait (!in_reset);
  endtask

  // a write of 1 to STATUS.REPLAY_FULL, seen as a pulse on status_clear
  task automatic clear_flag(bit queue_full);
    @(posedge core_clk);
    clear_hold_set = queue_full;
    clear_sample = cycle + 1;
    clear_request = 1;
    wait (!clear_request);
  endtask

  task automatic send(sector_t list[$]);
    send_lists.push_back(list);
  endtask

  // a quad on an idle coalescer whose sectors all lie in bank 0 overfills the replay queue
  function automatic void crowded_list(ref sector_t list[$], input int first_tag);
    list.delete();
    for (int index = 0; index < 16; index++) list.push_back(sector_of(first_tag + index, index, 0, index % 4));
  endfunction

  task automatic replay_flag();
    sector_t list[$];
    if (REPLAY_ENTRIES > 15) begin
      fail($sformatf("the replay test needs a queue that one quad can fill, not %0d entries", REPLAY_ENTRIES));
      return;
    end

    // conflict-free quads with prompt credits never use the queue
    wait_quiet();
    credit_delay_max = 4;
    for (int index = 0; index < 200; index++) begin
      list.delete();
      for (int bank = 0; bank < 4; bank++) if (random_range(0, 3) != 0) list.push_back(sector_of(random_range(0, 50), random_range(0, 15), bank, random_range(0, 3)));
      if (list.size() == 0) list.push_back(sector_of(1, 1, 1, 1));
      send(list);
    end
    wait_quiet();
    credit_delay_max = 10;

    // the queue fills, the flag follows, and stays after the queue drains
    crowded_list(list, 300);
    fill_seen = 0;
    watch_fill = 1;
    flag_free = 0;
    send(list);
    wait_quiet();
    if (watch_fill) fail("no issue of the crowded quad was seen");
    watch_fill = 0;
    if (stepping == "A1" && status_replay_full !== 1'b1) fail("status_replay_full not held after the replay queue drained");
    clear_flag(0);
    wait_cycles(10);
    clear_flag(0);
    wait_cycles(10);

    // a clear while the queue stays full leaves the flag set in every cycle
    credit_hold[0] = 1;
    crowded_list(list, 400);
    fill_seen = 0;
    watch_fill = 1;
    send(list);
    wait_cycles(60);
    clear_flag(1);
    wait_cycles(10);
    clear_flag(1);
    wait_cycles(10);
    credit_hold[0] = 0;
    for (int index = 0; index < credit_due[0].size(); index++) credit_due[0][index] = cycle + 32'(index + 1);
    wait_quiet();
    clear_flag(0);
    wait_cycles(10);
  endtask

  task automatic traffic();
    for (int index = 0; index < 400; index++) pool.push_back(sector_of(random_range(0, 40), random_range(0, 15), random_range(0, 3),
                                                                        random_range(0, 3)));
    flag_free = 1;
    flag_known = 0;
    background_most = 4;
    gap_percent = 20;
    background_on = 1;
    wait_cycles(1500);
    background_most = 16;
    gap_percent = 0;
    wait_cycles(1500);
    background_on = 0;
    wait_quiet();
  endtask

  // a reset in each cycle after a quad is offered
  task automatic reset_after_offers();
    sector_t list[$];
    /* verilator unroll_disable */
    for (int offset = 0; offset < 8; offset++) begin
      list.delete();
      for (int bank = 0; bank < 4; bank++) list.push_back(sector_of(500 + offset, offset, bank, 0));
      for (int index = 0; index < 12; index++) send(list);
      wait_cycles(offset);
      reset_for(6);
      send_lists.delete();
      driving = 0;
      wait_cycles(4);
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
    $display("coalescer test %s seed %0d stepping %s period %.3f ns", test_name, seed, stepping, period);
    if (stepping != "A0" && stepping != "A1") begin
      fail($sformatf("unknown stepping %s", stepping));
      finish_now();
    end

    fork
      forever begin
        #(period / 2.0);
        core_clk = ~core_clk;
      end
    join_none

    wait (!in_reset);
    case (test_name)
      "traffic": begin
        replay_flag();
        traffic();
        reset_after_offers();
        replay_flag();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (send_lists.size() != 0 || driving) fail("quads never taken");
    for (int bank = 0; bank < 4; bank++) if (expected[bank].size() != 0) fail($sformatf("bank %0d: %0d requests never issued", bank,
                                                                                  expected[bank].size()));
    finish_now();
  end

  initial begin
    #(200000.0 * period);
    fail($sformatf("watchdog: the run is longer than 200000 cycles, %0d requests held, %0d quads in flight, %0d retires due, %0d lists",
                   pending_requests, inflight, retire_due.size(), send_lists.size()));
    finish_now();
  end

endmodule
