module tex_coalescer_replay #(
  parameter int ENTRIES = 16,
  parameter int COUNT_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [3:0]             pop,
  output logic [3:0]             waiting,
  output logic [COUNT_WIDTH-1:0] free,
  output logic [131:0]           oldest_addr,
  output logic [63:0]            oldest_mask,
  output logic [15:0]            oldest_quad,

  input  logic [255:0]           offer_slot,
  input  logic [4:0]             offer_count,
  input  logic                   offer_all,
  input  logic [15:0]            offer_accepted,
  input  logic [3:0]             offer_quad,
  input  logic [527:0]           offer_addr,
  input  logic [255:0]           offer_mask,
  input  logic [63:0]            offer_bank,

  output logic                   occupied_next,
  output logic                   full
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  logic [ENTRIES-1:0]     valid_q;
  logic [3:0]             waiting_q;
  logic [COUNT_WIDTH-1:0] free_q;
  logic [PAIRS-1:0]       older_q;

  logic [32:0]            entry_addr [ENTRIES];
  logic [15:0]            entry_mask [ENTRIES];
  logic [3:0]             entry_quad [ENTRIES];
  logic [3:0]             entry_bank [ENTRIES];

  logic [ENTRIES-1:0]     empty;
  logic [ENTRIES-1:0]     write;
  logic [ENTRIES-1:0]     oldest;
  logic [ENTRIES-1:0]     remove;
  logic [ENTRIES-1:0]     kept;
  logic [ENTRIES-1:0]     bank_column [4];
  logic [ENTRIES-1:0]     bank_removed [4];
  logic [COUNT_WIDTH-1:0] free_rank [ENTRIES];
  logic [2:0]             popped;
  logic [COUNT_WIDTH-1:0] free_next;

  // rank of each free entry
  // each entry keeps the number of free entries below it, updated from the
  // writes and removals of the cycle, so insertion needs no count over the
  // whole queue.
  assign empty = ~valid_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_rank
    logic [2:0]             removed_below;
    logic [COUNT_WIDTH-1:0] rank_q;
    logic [COUNT_WIDTH-1:0] rank_left;

    // at most one entry of each bank is removed in a cycle
    if (e == 0) begin : g_first
      assign removed_below = '0;
    end else begin : g_later
      always_comb begin
        removed_below = '0;
        for (int b = 0; b < 4; b++) begin
          removed_below = removed_below + 3'(|bank_removed[b][e-1:0]);
        end
      end
    end

    assign rank_left = offer_all & (6'(rank_q) > 6'(offer_count)) ? rank_q - COUNT_WIDTH'(offer_count) : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rank_q <= COUNT_WIDTH'(e);
      end else begin
        rank_q <= rank_left + COUNT_WIDTH'(removed_below);
      end
    end

    assign free_rank[e] = rank_q;
  end

  // insertion
  // the k-th free entry takes the request offered at rank k, so entries
  // written in one cycle are in texel order by index.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [15:0] free_slot;
    logic [15:0] source;
    logic [32:0] addr_next;
    logic [15:0] mask_next;
    logic [3:0]  bank_next;
    logic [32:0] addr_q;
    logic [15:0] mask_q;
    logic [3:0]  quad_q;
    logic [3:0]  bank_q;
    logic        entry_clk;

    assign free_slot = empty[e] ? 16'(1 << free_rank[e]) : 16'd0;

    for (genvar i = 0; i < 16; i++) begin : g_source
      assign source[i] = |(free_slot & offer_slot[16 * i +: 16]);
    end

    assign write[e] = empty[e] & (6'(free_rank[e]) < 6'(offer_count));

    always_comb begin
      addr_next = '0;
      mask_next = '0;
      bank_next = '0;
      for (int i = 0; i < 16; i++) begin
        addr_next = addr_next | ({33{source[i]}} & offer_addr[33 * i +: 33]);
        mask_next = mask_next | ({16{source[i]}} & offer_mask[16 * i +: 16]);
        for (int b = 0; b < 4; b++) begin
          bank_next[b] = bank_next[b] | (source[i] & offer_bank[16 * b + i]);
        end
      end
    end

    tex_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (write[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= addr_next;
      mask_q <= mask_next;
      quad_q <= offer_quad;
      bank_q <= bank_next;
    end

    assign entry_addr[e] = addr_q;
    assign entry_mask[e] = mask_q;
    assign entry_quad[e] = quad_q;
    assign entry_bank[e] = bank_q;
  end

  // age order
  // bit y*(y-1)/2 + x (x < y) is set when entry x went in before entry y. a
  // write loads it with the write bit of y, which also orders two entries
  // written in the same cycle.
  for (genvar y = 1; y < ENTRIES; y++) begin : g_age_column
    for (genvar x = 0; x < y; x++) begin : g_age_row
      always_ff @(posedge clk) begin
        if (write[x] | write[y]) begin
          older_q[y * (y - 1) / 2 + x] <= write[y];
        end
      end
    end
  end

  // oldest entry per bank
  for (genvar e = 0; e < ENTRIES; e++) begin : g_oldest
    logic [ENTRIES-1:0] ahead;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_other
      if (j < e) begin : g_lower
        assign ahead[j] = valid_q[j] & |(entry_bank[j] & entry_bank[e]) & older_q[e * (e - 1) / 2 + j];
      end else if (j > e) begin : g_higher
        assign ahead[j] = valid_q[j] & |(entry_bank[j] & entry_bank[e]) & ~older_q[j * (j - 1) / 2 + e];
      end else begin : g_self
        assign ahead[j] = 1'b0;
      end
    end

    assign oldest[e] = valid_q[e] & ~|ahead;
    assign remove[e] = oldest[e] & |(entry_bank[e] & pop);
  end

  assign kept = valid_q & ~remove;

  for (genvar b = 0; b < 4; b++) begin : g_column
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign bank_column[b][e] = entry_bank[e][b];
    end

    assign bank_removed[b] = remove & bank_column[b];
  end

  // occupancy
  // a quad that does not fit takes every free entry, so only the entries
  // removed in this cycle are free in the next one.
  assign popped = 3'(pop[0]) + 3'(pop[1]) + 3'(pop[2]) + 3'(pop[3]);
  assign free_next = (offer_all ? free_q - COUNT_WIDTH'(offer_count) : '0) + COUNT_WIDTH'(popped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      waiting_q <= '0;
      free_q <= COUNT_WIDTH'(ENTRIES);
    end else begin
      valid_q <= kept | write;
      free_q <= free_next;
      for (int b = 0; b < 4; b++) begin
        waiting_q[b] <= |(kept & bank_column[b]) | |(offer_accepted & offer_bank[16 * b +: 16]);
      end
    end
  end

  // bank heads
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      oldest_addr[33 * b +: 33] = '0;
      oldest_mask[16 * b +: 16] = '0;
      oldest_quad[4 * b +: 4] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (oldest[e] & entry_bank[e][b]) begin
          oldest_addr[33 * b +: 33] = oldest_addr[33 * b +: 33] | entry_addr[e];
          oldest_mask[16 * b +: 16] = oldest_mask[16 * b +: 16] | entry_mask[e];
          oldest_quad[4 * b +: 4] = oldest_quad[4 * b +: 4] | entry_quad[e];
        end
      end
    end
  end

  assign waiting = waiting_q;
  assign free = free_q;
  assign occupied_next = free_next != COUNT_WIDTH'(ENTRIES);
  assign full = free_q == '0;

endmodule
