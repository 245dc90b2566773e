module tex_bank_request_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic [32:0] req_addr,
  input  logic [15:0] req_mask,
  input  logic [3:0]  req_quad,
  output logic        req_credit,

  input  logic        pop,
  output logic        head_valid,
  output logic [32:0] head_addr,
  output logic [15:0] head_set_select,
  output logic [15:0] head_mask,
  output logic [3:0]  head_quad
);

  localparam int WIDTH = 53;
  localparam int STORE_ENTRIES = 6;

  // head, next entry and a six-entry store behind them
  logic [WIDTH-1:0]         request;
  logic [WIDTH-1:0]         head_q;
  logic [15:0]              head_set_select_q;
  logic [WIDTH-1:0]         next_q;
  logic [WIDTH-1:0]         store_q [STORE_ENTRIES];
  logic                     head_valid_q;
  logic                     next_valid_q;
  logic [2:0]               store_count_q;
  logic [STORE_ENTRIES-1:0] store_read_q;
  logic [STORE_ENTRIES-1:0] store_write_q;
  logic                     credit_q;

  assign request = {req_addr, req_mask, req_quad};

  // store entries
  // a request is written into the store entry at the write pointer whenever
  // the next entry is full, and the pointer only moves if the request stays
  // there, which keeps the pop off the store's clock gates
  logic arrival;
  logic store_has;
  logic store_pop;

  assign arrival = req_valid & next_valid_q;
  assign store_has = store_count_q != 3'd0;
  assign store_pop = pop & store_has;

  for (genvar i = 0; i < STORE_ENTRIES; i++) begin : g_store
    logic             store_clk;
    logic [WIDTH-1:0] entry_q;

    tex_clock_gate u_store_gate (
      .clk        (clk),
      .enable     (arrival & store_write_q[i]),
      .test_enable(scan_en),
      .gated_clk  (store_clk)
    );

    always_ff @(posedge store_clk) begin
      entry_q <= request;
    end

    assign store_q[i] = entry_q;
  end

  // store pointers
  // the pointers are one-hot, and both outcomes of the pop are prepared from
  // registers so that the pop only picks one
  logic [STORE_ENTRIES-1:0] store_read_step;
  logic [STORE_ENTRIES-1:0] store_write_step;
  logic [2:0]               store_count_hold;
  logic [2:0]               store_count_pop;
  logic [STORE_ENTRIES-1:0] store_write_hold;
  logic [STORE_ENTRIES-1:0] store_write_pop;

  assign store_read_step = {store_read_q[STORE_ENTRIES-2:0], store_read_q[STORE_ENTRIES-1]};
  assign store_write_step = {store_write_q[STORE_ENTRIES-2:0], store_write_q[STORE_ENTRIES-1]};
  assign store_count_hold = arrival ? store_count_q + 3'd1 : store_count_q;
  assign store_count_pop = (arrival || !store_has) ? store_count_q : store_count_q - 3'd1;
  assign store_write_hold = arrival ? store_write_step : store_write_q;
  assign store_write_pop = (arrival && store_has) ? store_write_step : store_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count_q <= '0;
      store_read_q <= STORE_ENTRIES'(1);
      store_write_q <= STORE_ENTRIES'(1);
    end else begin
      store_count_q <= pop ? store_count_pop : store_count_hold;
      store_write_q <= pop ? store_write_pop : store_write_hold;
      if (store_pop) begin
        store_read_q <= store_read_step;
      end
    end
  end

  // head and next entry
  // the data selects come from registers alone, and the pop only opens the clock gates
  logic head_clk;
  logic next_clk;

  tex_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (pop | (~head_valid_q & req_valid)),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  tex_clock_gate u_next_gate (
    .clk        (clk),
    .enable     (pop | (~next_valid_q & req_valid)),
    .test_enable(scan_en),
    .gated_clk  (next_clk)
  );

  // the head also keeps its set decoded, for the tag loop's set read
  logic [WIDTH-1:0] head_next;

  assign head_next = next_valid_q ? next_q : request;

  always_ff @(posedge head_clk) begin
    head_q <= head_next;
    head_set_select_q <= 16'(1) << head_next[25:22];
  end

  logic [WIDTH-1:0] store_head;

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_ENTRIES; i++) begin
      store_head = store_head | ({WIDTH{store_read_q[i]}} & store_q[i]);
    end
  end

  always_ff @(posedge next_clk) begin
    next_q <= store_has ? store_head : request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (head_valid_q & ~pop) | next_valid_q | req_valid;
      if (pop) begin
        next_valid_q <= store_has | (next_valid_q & req_valid);
      end else begin
        next_valid_q <= next_valid_q | (head_valid_q & req_valid);
      end
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= pop;
    end
  end

  assign req_credit = credit_q;
  assign head_valid = head_valid_q;
  assign head_addr = head_q[WIDTH-1 -: 33];
  assign head_set_select = head_set_select_q;
  assign head_mask = head_q[19:4];
  assign head_quad = head_q[3:0];

endmodule
