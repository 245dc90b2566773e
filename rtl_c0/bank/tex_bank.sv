module tex_bank (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  input  logic [32:0]  req_addr,
  input  logic [15:0]  req_mask,
  input  logic [3:0]   req_quad,
  output logic         req_credit,

  input  logic [3:0]   window_head,
  output logic         resp_valid,
  output logic [255:0] resp_data,
  output logic [15:0]  resp_mask,
  output logic [3:0]   resp_quad,

  input  logic         fill_valid,
  input  logic [2:0]   fill_entry,
  input  logic [255:0] fill_data,
  output logic         l2_valid,
  output logic [32:0]  l2_addr,
  output logic [2:0]   l2_entry,
  input  logic         l2_credit,

  input  logic         invalidate,
  output logic         idle,
  output logic         hit_event,
  output logic         miss_event,
  output logic         fill_unexpected
);

  localparam int DATA_FIFO_ENTRIES = 16;

  // partition reset
  logic rst_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  // chains are stitched in layout
  assign scan_out = '0;

  // request queue
  logic        pop;
  logic        head_valid;
  logic [32:0] head_addr;
  logic [15:0] head_set_select;
  logic [15:0] head_mask;
  logic [3:0]  head_quad;

  tex_bank_request_queue u_request_queue (
    .clk       (core_clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .req_valid (req_valid),
    .req_addr  (req_addr),
    .req_mask  (req_mask),
    .req_quad  (req_quad),
    .req_credit(req_credit),
    .pop       (pop),
    .head_valid(head_valid),
    .head_addr (head_addr),
    .head_set_select(head_set_select),
    .head_mask (head_mask),
    .head_quad (head_quad)
  );

  // tag loop
  logic        allocate_fill;
  logic [1:0]  lookup_way;
  logic        fill_table_full;
  logic        fill_table_empty;
  logic        fifo_full;
  logic        fifo_empty;
  logic [DATA_FIFO_ENTRIES-1:0]   fifo_entry_valid;
  logic [4*DATA_FIFO_ENTRIES-1:0] fifo_entry_set;
  logic [2*DATA_FIFO_ENTRIES-1:0] fifo_entry_way;
  logic        fill_write;
  logic [3:0]  fill_set;
  logic [1:0]  fill_way;
  logic [1:0]  fill_sector;
  logic        read;
  logic [3:0]  read_set;
  logic [1:0]  read_way;
  logic [1:0]  read_sector;
  logic [15:0] read_mask;
  logic [3:0]  read_quad;
  logic        read_sector_valid;

  tex_bank_tag_loop #(
    .FIFO_ENTRIES(DATA_FIFO_ENTRIES)
  ) u_tag_loop (
    .clk              (core_clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_tag         (head_addr[32:6]),
    .head_set         (head_addr[5:2]),
    .head_set_select  (head_set_select),
    .head_sector      (head_addr[1:0]),
    .pop              (pop),
    .allocate_fill    (allocate_fill),
    .lookup_way       (lookup_way),
    .fill_table_full  (fill_table_full),
    .fifo_full        (fifo_full),
    .fifo_entry_valid (fifo_entry_valid),
    .fifo_entry_set   (fifo_entry_set),
    .fifo_entry_way   (fifo_entry_way),
    .fill_write       (fill_write),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_sector      (fill_sector),
    .read_set         (read_set),
    .read_way         (read_way),
    .read_sector      (read_sector),
    .read_sector_valid(read_sector_valid),
    .invalidate       (invalidate),
    .hit_event        (hit_event),
    .miss_event       (miss_event)
  );

  // fill table
  tex_bank_fill_table u_fill_table (
    .clk            (core_clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .lookup         (head_valid),
    .allocate       (allocate_fill),
    .allocate_tag   (head_addr[32:6]),
    .allocate_set   (head_addr[5:2]),
    .allocate_way   (lookup_way),
    .allocate_sector(head_addr[1:0]),
    .full           (fill_table_full),
    .empty          (fill_table_empty),
    .fill_valid     (fill_valid),
    .fill_entry     (fill_entry),
    .fill_write     (fill_write),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_sector    (fill_sector),
    .fill_unexpected(fill_unexpected),
    .l2_credit      (l2_credit),
    .l2_valid       (l2_valid),
    .l2_addr        (l2_addr),
    .l2_entry       (l2_entry)
  );

  // data fifo
  tex_bank_data_fifo #(
    .ENTRIES(DATA_FIFO_ENTRIES)
  ) u_data_fifo (
    .clk              (core_clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .lookup           (head_valid),
    .write            (pop),
    .write_set        (head_addr[5:2]),
    .write_way        (lookup_way),
    .write_sector     (head_addr[1:0]),
    .write_mask       (head_mask),
    .write_quad       (head_quad),
    .full             (fifo_full),
    .empty            (fifo_empty),
    .entry_valid      (fifo_entry_valid),
    .entry_set        (fifo_entry_set),
    .entry_way        (fifo_entry_way),
    .window_head      (window_head),
    .head_sector_valid(read_sector_valid),
    .fill_write       (fill_write),
    .fill_way         (fill_way),
    .read             (read),
    .head_set         (read_set),
    .head_way         (read_way),
    .head_sector      (read_sector),
    .head_mask        (read_mask),
    .head_quad        (read_quad)
  );

  // data and response
  logic data_busy;

  tex_bank_data u_data (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_write (fill_write),
    .fill_set   (fill_set),
    .fill_way   (fill_way),
    .fill_sector(fill_sector),
    .read       (read),
    .read_set   (read_set),
    .read_way   (read_way),
    .read_sector(read_sector),
    .read_mask  (read_mask),
    .read_quad  (read_quad),
    .resp_valid (resp_valid),
    .resp_data  (resp_data),
    .resp_mask  (resp_mask),
    .resp_quad  (resp_quad),
    .busy       (data_busy)
  );

  // idle
  logic idle_q;

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= ~head_valid & fifo_empty & ~data_busy & fill_table_empty;
    end
  end

  assign idle = idle_q;

endmodule
