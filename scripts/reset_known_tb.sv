`timescale 1ps/1ps
`ifndef RESET_DUT
`define RESET_DUT tex_cache
`endif
module reset_known_tb;

  localparam int CORE_PERIOD = 1000;
  localparam int RING_PERIOD = 10000;
  localparam int RING_PHASE = 3700;
  localparam int CORE_RESET_CORE_CYCLES = 64;
  localparam int CORE_RESET_RING_CYCLES = 5;
  localparam int RING_RESET_RING_CYCLES = 5;
  localparam int RING_RESET_CORE_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int REQUEST_TIMEOUT = 3000;
  localparam logic [6:0] NODE = 7'h2b;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         req_valid = 1'b0;
  wire          req_ready;
  logic [559:0] req_sector = '0;
  logic [47:0]  req_word = '0;
  wire          texel_valid;
  wire  [511:0] texel_data;
  wire          l2_req_valid;
  wire  [34:0]  l2_req_sector;
  wire  [4:0]   l2_req_id;
  logic         l2_req_credit = 1'b0;
  logic         l2_fill_valid = 1'b0;
  logic [4:0]   l2_fill_id = '0;
  logic [255:0] l2_fill_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_ack = 1'b0;
  logic [11:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire          ring_out_ack;
  wire  [11:0]  ring_out_addr;
  wire  [31:0]  ring_out_data;
  wire  [22:0]  scan_out;

  `RESET_DUT dut (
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
    .ring_node_id  (NODE),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (23'd0),
    .scan_out      (scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // one report per output and phase
  int failures = 0;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  string phase = "reset";
  string reported [string];

  function automatic void fail(string name, string text);
    string key = {name, " ", phase};
    if (reported.exists(key)) return;
    reported[key] = text;
    failures++;
    $error("reset check: %s %s in the %s phase at %0t ps", name, text, phase, $time);
  endfunction

  function automatic void known(string name, logic [511:0] value, int width, bit check);
    string bits = "";
    if (!check || !$isunknown(value)) return;
    for (int bit_index = 0; bit_index < width && bits.len() < 60; bit_index++) begin
      if ($isunknown(value[bit_index])) bits = {bits, $sformatf(" %0d", bit_index)};
    end
    fail(name, width == 1 ? "is unknown" : {"has unknown bits", bits});
  endfunction

  // four samples a core cycle, off every clock edge
  task automatic sample();
    if (!core_rst_n) begin
      if (req_ready !== 1'b0) fail("req_ready", "is not 0 with core_rst_n low");
      if (texel_valid !== 1'b0) fail("texel_valid", "is not 0 with core_rst_n low");
      if (l2_req_valid !== 1'b0) fail("l2_req_valid", "is not 0 with core_rst_n low");
    end
    if (!ring_rst_n && ring_out_valid !== 1'b0) fail("ring_out_valid", "is not 0 with ring_rst_n low");

    known("req_ready", req_ready, 1, core_released);
    known("texel_valid", texel_valid, 1, core_released);
    known("l2_req_valid", l2_req_valid, 1, core_released);
    known("scan_out", scan_out, 23, core_released && ring_released);
    known("ring_out_valid", ring_out_valid, 1, ring_released);
    known("ring_out_write", ring_out_write, 1, ring_released);
    known("ring_out_ack", ring_out_ack, 1, ring_released);

    // data only counts while its valid is 1
    known("texel_data", texel_data, 512, core_released && texel_valid === 1'b1);
    known("l2_req_sector", l2_req_sector, 35, core_released && l2_req_valid === 1'b1);
    known("l2_req_id", l2_req_id, 5, core_released && l2_req_valid === 1'b1);
    known("ring_out_addr", ring_out_addr, 12, ring_released && ring_out_valid === 1'b1);
    known("ring_out_data", ring_out_data, 32, ring_released && ring_out_valid === 1'b1);
  endtask

  initial begin
    #(CORE_PERIOD / 8);
    forever begin
      sample();
      #(CORE_PERIOD / 4);
    end
  end

  // resets at their minimum length, released a quarter core cycle off any core edge
  localparam int CORE_RESET_LENGTH = CORE_RESET_CORE_CYCLES * CORE_PERIOD > CORE_RESET_RING_CYCLES * RING_PERIOD ?
                                     CORE_RESET_CORE_CYCLES * CORE_PERIOD : CORE_RESET_RING_CYCLES * RING_PERIOD;
  localparam int RING_RESET_LENGTH = RING_RESET_RING_CYCLES * RING_PERIOD > RING_RESET_CORE_CYCLES * CORE_PERIOD ?
                                     RING_RESET_RING_CYCLES * RING_PERIOD : RING_RESET_CORE_CYCLES * CORE_PERIOD;
  int core_edges = 0;
  int ring_edges = 0;
  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  initial begin
    #(RING_RESET_LENGTH + CORE_PERIOD / 4);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    $display("reset check: ring_rst_n low for %0d ps, %0d ring and %0d core edges", $time, ring_edges, core_edges);
    if (ring_edges < RING_RESET_RING_CYCLES || core_edges < RING_RESET_CORE_CYCLES) fail("ring_rst_n", "was released early");
  end

  initial begin
    #(CORE_RESET_LENGTH + CORE_PERIOD / 4);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("reset check: core_rst_n low for %0d ps, %0d core and %0d ring edges", $time, core_edges, ring_edges);
    if (core_edges < CORE_RESET_CORE_CYCLES || ring_edges < CORE_RESET_RING_CYCLES) fail("core_rst_n", "was released early");
  end

  // the L2 side: credits after reset, and a fill and a credit for every request
  int requests = 0;
  int fills = 0;
  logic [4:0] pending_ids [$];

  always @(posedge core_clk) begin
    if (core_released && l2_req_valid === 1'b1) begin
      pending_ids.push_back(l2_req_id);
      requests++;
    end
  end

  task automatic grant_credits(int count);
    repeat (count) begin
      @(negedge core_clk);
      l2_req_credit = 1'b1;
    end
    @(negedge core_clk);
    l2_req_credit = 1'b0;
  endtask

  task automatic serve_fills();
    forever begin
      @(negedge core_clk);
      l2_fill_valid = 1'b0;
      l2_req_credit = 1'b0;
      if (pending_ids.size() != 0) begin
        repeat (20) @(negedge core_clk);
        l2_fill_valid = 1'b1;
        l2_req_credit = 1'b1;
        l2_fill_id = pending_ids.pop_front();
        for (int word = 0; word < 8; word++) l2_fill_data[32 * word +: 32] = {27'h5a5a5a5 + 27'(fills), 5'(word)};
        fills++;
      end
    end
  endtask

  // one quad of twelve sectors, three in each bank
  task automatic send_quad();
    for (int slot = 0; slot < 16; slot++) begin
      logic [34:0] sector;
      sector = {27'h123_4567, 4'(slot % 3), 2'(slot % 4), 2'(slot % 4)};
      req_sector[35 * slot +: 35] = sector;
      req_word[3 * slot +: 3] = 3'(slot % 8);
    end
    @(negedge core_clk);
    req_valid = 1'b1;
    do @(posedge core_clk); while (req_ready !== 1'b1);
    @(negedge core_clk);
    req_valid = 1'b0;
  endtask

  task automatic read_ring(int offset);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_addr = {NODE, 5'(offset)};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_addr = '0;
  endtask

  int groups = 0;
  int replies = 0;
  always @(posedge core_clk) if (core_released && texel_valid === 1'b1) groups++;
  always @(posedge ring_clk) if (ring_released && ring_out_valid === 1'b1 && ring_out_ack === 1'b1) replies++;

  initial begin
    wait (core_released && ring_released);
    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge core_clk);
    if (groups != 0 || requests != 0) fail("idle outputs", $sformatf("gave %0d groups and %0d L2 requests", groups, requests));

    phase = "request";
    grant_credits(8);
    fork
      serve_fills();
    join_none
    send_quad();
    fork
      begin
        fork
          wait (groups == 1);
          repeat (REQUEST_TIMEOUT) @(posedge core_clk);
        join_any
        disable fork;
      end
    join
    if (groups != 1) fail("texel_valid", $sformatf("gave %0d groups for one quad in %0d cycles", groups, REQUEST_TIMEOUT));
    read_ring(2);
    repeat (30) @(posedge ring_clk);
    if (replies != 1) fail("ring_out_ack", $sformatf("came back on %0d packets for one read", replies));
    repeat (IDLE_CYCLES) @(posedge core_clk);

    $display("reset check: %0d L2 requests, %0d fills, %0d groups, %0d ring replies", requests, fills, groups, replies);
    if (failures == 0) $display("RESET CHECK PASS");
    else $display("RESET CHECK FAIL %0d", failures);
    $finish;
  end

endmodule
