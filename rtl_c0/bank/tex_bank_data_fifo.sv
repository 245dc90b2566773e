module tex_bank_data_fifo #(
  parameter int ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup,
  input  logic        write,
  input  logic [3:0]  write_set,
  input  logic [1:0]  write_way,
  input  logic [1:0]  write_sector,
  input  logic [15:0] write_mask,
  input  logic [3:0]  write_quad,
  output logic        full,
  output logic        empty,
  output logic [ENTRIES-1:0]   entry_valid,
  output logic [4*ENTRIES-1:0] entry_set,
  output logic [2*ENTRIES-1:0] entry_way,

  input  logic [3:0]  window_head,
  input  logic        head_sector_valid,
  input  logic        fill_write,
  input  logic [1:0]  fill_way,
  output logic        read,
  output logic [3:0]  head_set,
  output logic [1:0]  head_way,
  output logic [1:0]  head_sector,
  output logic [15:0] head_mask,
  output logic [3:0]  head_quad
);

  localparam int WIDTH = 28;
  localparam int STORE_ENTRIES = ENTRIES - 1;

  // head register and a store behind it
  logic [WIDTH-1:0]         entry;
  logic [WIDTH-1:0]         head_q;
  logic                     head_valid_q;
  logic [WIDTH-1:0]         store_q [STORE_ENTRIES];
  logic [STORE_ENTRIES-1:0] store_valid_q;
  logic [STORE_ENTRIES-1:0] store_read_q;
  logic [STORE_ENTRIES-1:0] store_write_q;
  logic [3:0]               window_head_q;

  assign entry = {write_set, write_way, write_sector, write_mask, write_quad};

  // store entries
  // the free store entry at the write pointer takes the lookup's fields in
  // every lookup cycle while the head register is full, and the write only
  // moves the pointer
  logic store_load;
  logic store_has;
  logic store_full;
  logic store_push;
  logic store_pop;

  assign store_has = |store_valid_q;
  assign store_full = &store_valid_q;
  assign store_load = lookup & head_valid_q & ~store_full;
  assign store_push = write & head_valid_q & (store_has | ~read);
  assign store_pop = read & store_has;

  for (genvar i = 0; i < STORE_ENTRIES; i++) begin : g_store
    logic             store_clk;
    logic [WIDTH-1:0] entry_q;

    tex_clock_gate u_store_gate (
      .clk        (clk),
      .enable     (store_load & store_write_q[i]),
      .test_enable(scan_en),
      .gated_clk  (store_clk)
    );

    always_ff @(posedge store_clk) begin
      entry_q <= entry;
    end

    assign store_q[i] = entry_q;
    assign entry_set[4*(i+1) +: 4] = entry_q[27:24];
    assign entry_way[2*(i+1) +: 2] = entry_q[23:22];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid_q <= '0;
      store_read_q <= STORE_ENTRIES'(1);
      store_write_q <= STORE_ENTRIES'(1);
    end else begin
      store_valid_q <= (store_valid_q | ({STORE_ENTRIES{store_push}} & store_write_q)) & ~({STORE_ENTRIES{store_pop}} & store_read_q);
      if (store_push) begin
        store_write_q <= {store_write_q[STORE_ENTRIES-2:0], store_write_q[STORE_ENTRIES-1]};
      end
      if (store_pop) begin
        store_read_q <= {store_read_q[STORE_ENTRIES-2:0], store_read_q[STORE_ENTRIES-1]};
      end
    end
  end

  // head register
  logic             head_clk;
  logic [WIDTH-1:0] store_head;

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_ENTRIES; i++) begin
      store_head = store_head | ({WIDTH{store_read_q[i]}} & store_q[i]);
    end
  end

  tex_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (read | (~head_valid_q & lookup)),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= store_has ? store_head : entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (head_valid_q & ~read) | store_has | write;
    end
  end

  assign {head_set, head_way, head_sector, head_mask, head_quad} = head_q;
  assign entry_valid = {store_valid_q, head_valid_q};
  assign entry_set[3:0] = head_set;
  assign entry_way[1:0] = head_way;
  assign full = head_valid_q & store_full;
  assign empty = ~head_valid_q;

  // head read
  // the head waits for its sector, for its quad to enter the window
  // ((quad - window_head) mod 16 < 8) and for any fill write in the bank to finish
  logic [3:0] window_offset;
  logic       in_window;

  always_ff @(posedge clk) begin
    window_head_q <= window_head;
  end

  assign window_offset = head_quad - window_head_q;
  assign in_window = window_offset < 4'd8;
  assign read = head_valid_q & head_sector_valid & in_window & ~fill_write;

endmodule
