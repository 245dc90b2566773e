module tex_bank_tag_loop #(
  parameter int FIFO_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [26:0] head_tag,
  input  logic [3:0]  head_set,
  input  logic [15:0] head_set_select,
  input  logic [1:0]  head_sector,
  output logic        pop,
  output logic        allocate_fill,
  output logic [1:0]  lookup_way,

  input  logic        fill_table_full,
  input  logic        fifo_full,
  input  logic [FIFO_ENTRIES-1:0]   fifo_entry_valid,
  input  logic [4*FIFO_ENTRIES-1:0] fifo_entry_set,
  input  logic [2*FIFO_ENTRIES-1:0] fifo_entry_way,

  input  logic        fill_write,
  input  logic [3:0]  fill_set,
  input  logic [1:0]  fill_way,
  input  logic [1:0]  fill_sector,

  input  logic [3:0]  read_set,
  input  logic [1:0]  read_way,
  input  logic [1:0]  read_sector,
  output logic        read_sector_valid,

  input  logic        invalidate,
  output logic        hit_event,
  output logic        miss_event
);

  logic [26:0] line_tag [16][4];
  logic [3:0]  line_valid [16][4];
  logic [3:0]  line_pending [16][4];
  logic [1:0]  set_pointer [16];
  logic        invalidate_q;
  logic        hit_event_q;
  logic        miss_event_q;

  // tag compare
  // every line is compared ahead of the set select, which then picks single
  // match bits instead of whole tags
  logic [3:0] line_match [16];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int w = 0; w < 4; w++) begin
        line_match[s][w] = line_tag[s][w] == head_tag;
      end
    end
  end

  // set read
  logic [3:0] way_match;
  logic [3:0] way_valid [4];
  logic [3:0] way_pending [4];
  logic [1:0] replace_pointer;

  always_comb begin
    way_match = '0;
    replace_pointer = '0;
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = '0;
      way_pending[w] = '0;
    end
    for (int s = 0; s < 16; s++) begin
      way_match = way_match | ({4{head_set_select[s]}} & line_match[s]);
      replace_pointer = replace_pointer | ({2{head_set_select[s]}} & set_pointer[s]);
      for (int w = 0; w < 4; w++) begin
        way_valid[w] = way_valid[w] | ({4{head_set_select[s]}} & line_valid[s][w]);
        way_pending[w] = way_pending[w] | ({4{head_set_select[s]}} & line_pending[s][w]);
      end
    end
  end

  // hit
  logic [3:0] way_live;
  logic [3:0] way_hit;
  logic [3:0] way_sector_valid;
  logic [3:0] way_sector_pending;
  (* keep *) logic tag_hit;
  (* keep *) logic sector_valid;
  logic       sector_pending;
  logic [1:0] hit_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_live[w] = |{way_valid[w], way_pending[w]};
      way_hit[w] = way_live[w] & way_match[w];
      way_sector_valid[w] = way_valid[w][head_sector];
      way_sector_pending[w] = way_pending[w][head_sector];
    end
  end

  assign tag_hit = |way_hit;
  assign sector_valid = |(way_hit & way_sector_valid);
  assign sector_pending = |(way_hit & way_sector_pending);
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  // pinned ways
  // the pin count of a line is the number of data fifo entries that name it,
  // and it is read here from the fifo itself instead of a counter per line
  logic [3:0] way_pinned;

  always_comb begin
    way_pinned = '0;
    for (int e = 0; e < FIFO_ENTRIES; e++) begin
      if (fifo_entry_valid[e] && fifo_entry_set[4*e +: 4] == head_set) begin
        way_pinned[fifo_entry_way[2*e +: 2]] = 1'b1;
      end
    end
  end

  // victim choice
  // an empty way first, else the first eligible way from the set's round-robin pointer
  logic [3:0] way_eligible;
  logic       victim_available;
  logic [1:0] victim_way;
  logic [3:0] victim_select;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_eligible[w] = ~way_pinned[w] & ~|way_pending[w];
    end
  end

  assign victim_available = |way_eligible;

  always_comb begin
    victim_way = replace_pointer;
    for (int i = 3; i >= 0; i--) begin
      if (way_eligible[2'(replace_pointer + i)]) begin
        victim_way = 2'(replace_pointer + i);
      end
    end
    for (int i = 3; i >= 0; i--) begin
      if (!way_live[i]) begin
        victim_way = 2'(i);
      end
    end
  end

  always_comb begin
    victim_select = '0;
    victim_select[victim_way] = 1'b1;
  end

  // pop decision
  (* keep *) logic stall_fill_full;
  logic fill_needed;
  logic lookup_ready;
  logic allocate_line;
  logic [3:0] lookup_select;

  // A1 lets a head that hits a valid sector pass a full fill table. All three
  // nets are kept by name, because the change is made in metal from spares.
  assign stall_fill_full = fill_table_full & ~(tag_hit & sector_valid);

  assign lookup_ready = head_valid & ~fifo_full & (tag_hit | victim_available);
  assign pop = lookup_ready & ~stall_fill_full;

  assign fill_needed = ~(sector_valid | sector_pending);
  assign allocate_fill = lookup_ready & ~fill_table_full & fill_needed;
  assign allocate_line = allocate_fill & ~tag_hit;
  assign lookup_way = tag_hit ? hit_way : victim_way;
  assign lookup_select = tag_hit ? way_hit : victim_select;

  // line state
  logic [15:0] fill_set_select;
  logic [3:0]  fill_way_select;
  logic [3:0]  fill_sector_select;
  logic [3:0]  head_sector_select;

  always_comb begin
    fill_set_select = '0;
    fill_set_select[fill_set] = 1'b1;
    fill_way_select = '0;
    fill_way_select[fill_way] = 1'b1;
    fill_sector_select = '0;
    fill_sector_select[fill_sector] = 1'b1;
    head_sector_select = '0;
    head_sector_select[head_sector] = 1'b1;
  end

  for (genvar s = 0; s < 16; s++) begin : g_set
    for (genvar w = 0; w < 4; w++) begin : g_way
      logic        tag_write;
      logic        tag_clk;
      logic [26:0] tag_q;
      logic [3:0]  valid_q;
      logic [3:0]  pending_q;
      logic [3:0]  sector_fill;
      logic [3:0]  sector_allocate;

      assign tag_write = allocate_line & head_set_select[s] & victim_select[w];

      tex_clock_gate u_tag_gate (
        .clk        (clk),
        .enable     (tag_write),
        .test_enable(scan_en),
        .gated_clk  (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag_q <= head_tag;
      end

      assign line_tag[s][w] = tag_q;

      assign sector_fill = {4{fill_write & fill_set_select[s] & fill_way_select[w]}} & fill_sector_select;
      assign sector_allocate = {4{allocate_fill & head_set_select[s] & lookup_select[w]}} & head_sector_select;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= '0;
        end else if (invalidate_q || tag_write) begin
          valid_q <= '0;
        end else begin
          valid_q <= valid_q | sector_fill;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pending_q <= '0;
        end else begin
          pending_q <= (pending_q | sector_allocate) & ~sector_fill;
        end
      end

      assign line_valid[s][w] = valid_q;
      assign line_pending[s][w] = pending_q;
    end

    logic [1:0] pointer_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer_q <= '0;
      end else if (allocate_line && head_set_select[s]) begin
        pointer_q <= victim_way + 2'd1;
      end
    end

    assign set_pointer[s] = pointer_q;
  end

  // data fifo head lookup
  assign read_sector_valid = line_valid[read_set][read_way][read_sector];

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_q <= 1'b0;
      hit_event_q <= 1'b0;
      miss_event_q <= 1'b0;
    end else begin
      invalidate_q <= invalidate;
      hit_event_q <= pop & ~fill_needed;
      miss_event_q <= pop & fill_needed;
    end
  end

  assign hit_event = hit_event_q;
  assign miss_event = miss_event_q;

endmodule
