module tex_bank_fill_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup,
  input  logic        allocate,
  input  logic [26:0] allocate_tag,
  input  logic [3:0]  allocate_set,
  input  logic [1:0]  allocate_way,
  input  logic [1:0]  allocate_sector,
  output logic        full,
  output logic        empty,

  input  logic        fill_valid,
  input  logic [2:0]  fill_entry,
  output logic        fill_write,
  output logic [3:0]  fill_set,
  output logic [1:0]  fill_way,
  output logic [1:0]  fill_sector,
  output logic        fill_unexpected,

  input  logic        l2_credit,
  output logic        l2_valid,
  output logic [32:0] l2_addr,
  output logic [2:0]  l2_entry
);

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_TO_SEND,
    ENTRY_SENT
  } entry_state_t;

  entry_state_t state_q [8];
  logic [26:0]  tag_q [8];
  logic [3:0]   set_q [8];
  logic [1:0]   way_q [8];
  logic [1:0]   sector_q [8];

  // free entry
  logic [7:0] entry_free;
  logic [2:0] free_entry;

  always_comb begin
    free_entry = '0;
    for (int i = 7; i >= 0; i--) begin
      entry_free[i] = state_q[i] == ENTRY_FREE;
      if (entry_free[i]) begin
        free_entry = 3'(i);
      end
    end
  end

  assign full = ~|entry_free;
  assign empty = &entry_free;

  // entries
  // the first free entry takes the lookup's fields, and the next send-order
  // slot its number, in every lookup cycle. Only the entry state and the order
  // pointer wait for the allocation, which keeps the late lookup result off
  // the clock gates.
  logic write_free;

  assign write_free = lookup & ~full;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [34:0] entry_q;

    tex_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (write_free & (free_entry == 3'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {allocate_tag, allocate_set, allocate_way, allocate_sector};
    end

    assign {tag_q[i], set_q[i], way_q[i], sector_q[i]} = entry_q;
  end

  // send order
  logic [2:0] order_q [8];
  logic [3:0] order_read_q;
  logic [3:0] order_write_q;
  logic       order_has;
  logic [2:0] send_entry;

  assign order_has = order_read_q != order_write_q;
  assign send_entry = order_q[order_read_q[2:0]];

  always_ff @(posedge clk) begin
    if (write_free) begin
      order_q[order_write_q[2:0]] <= free_entry;
    end
  end

  // l2 requests
  logic [1:0]  credit_q;
  logic        l2_credit_q;
  logic        send;
  logic        l2_valid_q;
  logic [32:0] l2_addr_q;
  logic [2:0]  l2_entry_q;

  assign send = order_has & (credit_q != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read_q <= '0;
      order_write_q <= '0;
      credit_q <= 2'd2;
      l2_credit_q <= 1'b0;
      l2_valid_q <= 1'b0;
    end else begin
      if (allocate) begin
        order_write_q <= order_write_q + 4'd1;
      end
      if (send) begin
        order_read_q <= order_read_q + 4'd1;
      end
      credit_q <= credit_q + 2'(l2_credit_q) - 2'(send);
      l2_credit_q <= l2_credit;
      l2_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      l2_addr_q <= {tag_q[send_entry], set_q[send_entry], sector_q[send_entry]};
      l2_entry_q <= send_entry;
    end
  end

  assign l2_valid = l2_valid_q;
  assign l2_addr = l2_addr_q;
  assign l2_entry = l2_entry_q;

  // fill check
  logic       fill_valid_q;
  logic [2:0] fill_entry_q;
  logic       fill_unexpected_q;

  always_ff @(posedge clk) begin
    fill_entry_q <= fill_entry;
  end

  assign fill_write = fill_valid_q & (state_q[fill_entry_q] == ENTRY_SENT);
  assign fill_set = set_q[fill_entry_q];
  assign fill_way = way_q[fill_entry_q];
  assign fill_sector = sector_q[fill_entry_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
      fill_unexpected_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      fill_unexpected_q <= fill_valid_q & ~fill_write;
    end
  end

  assign fill_unexpected = fill_unexpected_q;

  // entry state
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n) begin
        state_q[i] <= ENTRY_FREE;
      end else if (allocate && free_entry == 3'(i)) begin
        state_q[i] <= ENTRY_TO_SEND;
      end else if (send && send_entry == 3'(i)) begin
        state_q[i] <= ENTRY_SENT;
      end else if (fill_write && fill_entry_q == 3'(i)) begin
        state_q[i] <= ENTRY_FREE;
      end
    end
  end

endmodule
