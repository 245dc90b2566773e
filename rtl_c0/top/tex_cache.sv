module tex_cache (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [559:0] req_sector,
  input  logic [47:0]  req_word,

  output logic         texel_valid,
  output logic [511:0] texel_data,

  output logic         l2_req_valid,
  output logic [34:0]  l2_req_sector,
  output logic [4:0]   l2_req_id,
  input  logic         l2_req_credit,

  input  logic         l2_fill_valid,
  input  logic [4:0]   l2_fill_id,
  input  logic [255:0] l2_fill_data,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_ack,
  input  logic [11:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_ack,
  output logic [11:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,
  input  logic [6:0]   ring_node_id,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  logic          core_rst_sync_n;
  logic          core_rst_dist_q;
  logic          ring_rst_sync_n;

  logic          coalescer_ready;
  logic          rec_valid;
  logic [47:0]   rec_word;
  logic [3:0]    issue_valid;
  logic [131:0]  issue_addr;
  logic [63:0]   issue_mask;
  logic [15:0]   issue_quad;
  logic [3:0]    issue_credit;
  logic          coalescer_idle;
  logic          status_replay_full;

  logic [3:0]    bank_req_valid;
  logic [131:0]  bank_req_addr;
  logic [63:0]   bank_req_mask;
  logic [15:0]   bank_req_quad;
  logic [3:0]    bank_req_credit;
  logic [15:0]   bank_window_head;
  logic [3:0]    bank_resp_valid;
  logic [1023:0] bank_resp_data;
  logic [63:0]   bank_resp_mask;
  logic [15:0]   bank_resp_quad;
  logic [3:0]    bank_l2_valid;
  logic [131:0]  bank_l2_addr;
  logic [11:0]   bank_l2_entry;
  logic [3:0]    bank_l2_credit;
  logic [3:0]    bank_invalidate;
  logic [3:0]    bank_idle;
  logic [3:0]    bank_hit;
  logic [3:0]    bank_miss;
  logic [3:0]    bank_fill_unexpected;
  logic          l2_fill_unexpected;

  logic [3:0]    resp_valid;
  logic [1023:0] resp_data;
  logic [63:0]   resp_mask;
  logic [15:0]   resp_quad;

  logic [3:0]    fill_valid;
  logic [2:0]    fill_entry;
  logic [255:0]  fill_data;
  logic          bank3_fill_valid;
  logic          bank3_l2_valid;
  logic [32:0]   bank3_l2_addr;
  logic [2:0]    bank3_l2_entry;
  logic          bank3_l2_credit;
  logic [2:0]    bank3_fill_entry;
  logic [255:0]  bank3_fill_data;

  logic          texel_valid_q;
  logic [3:0]    window_head;
  logic          record_empty;
  logic          l2_req_valid_q;
  logic          l2_idle;
  logic          credit_overflow;

  logic          block;
  logic          invalidate;
  logic          status_clear;

  logic          ring_out_valid_q;
  logic          ring_req_toggle;
  logic          ring_req_write;
  logic [4:0]    ring_req_offset;
  logic [3:0]    ring_req_data;
  logic          core_ack_toggle;
  logic [31:0]   core_rdata;

  // resets
  tex_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_dist_q <= core_rst_sync_n;
  end

  tex_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_rst_sync_n)
  );

  // outputs that must be quiet from the moment a reset pin falls
  assign req_ready = coalescer_ready && core_rst_n;
  assign texel_valid = texel_valid_q && core_rst_n;
  assign l2_req_valid = l2_req_valid_q && core_rst_n;
  assign ring_out_valid = ring_out_valid_q && ring_rst_n;

  // chains 20 to 22 belong to the top and are stitched in layout
  assign scan_out[22:20] = '0;

  tex_coalescer u_coalescer (
    .core_clk          (core_clk),
    .rst_n             (core_rst_dist_q),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16]),
    .req_valid         (req_valid),
    .req_sector        (req_sector),
    .req_word          (req_word),
    .req_ready         (coalescer_ready),
    .block             (block),
    .quad_retire       (texel_valid_q),
    .rec_valid         (rec_valid),
    .rec_word          (rec_word),
    .issue_valid       (issue_valid),
    .issue_addr        (issue_addr),
    .issue_mask        (issue_mask),
    .issue_quad        (issue_quad),
    .issue_credit      (issue_credit),
    .idle              (coalescer_idle),
    .status_replay_full(status_replay_full),
    .status_clear      (status_clear)
  );

  // bank 0 delay registers
  tex_pipe_register #(
    .WIDTH(53)
  ) u_bank0_request_delay (
    .core_clk (core_clk),
    .rst_n    (core_rst_dist_q),
    .scan_en  (scan_en),
    .in_valid (issue_valid[0]),
    .in_data  ({issue_addr[32:0], issue_mask[15:0], issue_quad[3:0]}),
    .out_valid(bank_req_valid[0]),
    .out_data ({bank_req_addr[32:0], bank_req_mask[15:0], bank_req_quad[3:0]})
  );

  tex_sideband_register #(
    .WIDTH(1)
  ) u_bank0_credit_delay (
    .core_clk(core_clk),
    .rst_n   (core_rst_dist_q),
    .in_data (bank_req_credit[0]),
    .out_data(issue_credit[0])
  );

  tex_sideband_register #(
    .WIDTH(4)
  ) u_bank0_head_delay (
    .core_clk(core_clk),
    .rst_n   (core_rst_dist_q),
    .in_data (window_head),
    .out_data(bank_window_head[3:0])
  );

  tex_sideband_register #(
    .WIDTH(1)
  ) u_bank0_invalidate_delay (
    .core_clk(core_clk),
    .rst_n   (core_rst_dist_q),
    .in_data (invalidate),
    .out_data(bank_invalidate[0])
  );

  tex_pipe_register #(
    .WIDTH(276)
  ) u_bank0_response_delay (
    .core_clk (core_clk),
    .rst_n    (core_rst_dist_q),
    .scan_en  (scan_en),
    .in_valid (bank_resp_valid[0]),
    .in_data  ({bank_resp_data[255:0], bank_resp_mask[15:0], bank_resp_quad[3:0]}),
    .out_valid(resp_valid[0]),
    .out_data ({resp_data[255:0], resp_mask[15:0], resp_quad[3:0]})
  );

  // bank 1 delay registers
  tex_pipe_register #(
    .WIDTH(53)
  ) u_bank1_request_delay (
    .core_clk (core_clk),
    .rst_n    (core_rst_dist_q),
    .scan_en  (scan_en),
    .in_valid (issue_valid[1]),
    .in_data  ({issue_addr[65:33], issue_mask[31:16], issue_quad[7:4]}),
    .out_valid(bank_req_valid[1]),
    .out_data ({bank_req_addr[65:33], bank_req_mask[31:16], bank_req_quad[7:4]})
  );

  tex_sideband_register #(
    .WIDTH(1)
  ) u_bank1_credit_delay (
    .core_clk(core_clk),
    .rst_n   (core_rst_dist_q),
    .in_data (bank_req_credit[1]),
    .out_data(issue_credit[1])
  );

  tex_sideband_register #(
    .WIDTH(4)
  ) u_bank1_head_delay (
    .core_clk(core_clk),
    .rst_n   (core_rst_dist_q),
    .in_data (window_head),
    .out_data(bank_window_head[7:4])
  );

  tex_sideband_register #(
    .WIDTH(1)
  ) u_bank1_invalidate_delay (
    .core_clk(core_clk),
    .rst_n   (core_rst_dist_q),
    .in_data (invalidate),
    .out_data(bank_invalidate[1])
  );

  tex_pipe_register #(
    .WIDTH(276)
  ) u_bank1_response_delay (
    .core_clk (core_clk),
    .rst_n    (core_rst_dist_q),
    .scan_en  (scan_en),
    .in_valid (bank_resp_valid[1]),
    .in_data  ({bank_resp_data[511:256], bank_resp_mask[31:16], bank_resp_quad[7:4]}),
    .out_valid(resp_valid[1]),
    .out_data ({resp_data[511:256], resp_mask[31:16], resp_quad[7:4]})
  );

  // bank 2 delay registers
  tex_pipe_register #(
    .WIDTH(53)
  ) u_bank2_request_delay (
    .core_clk (core_clk),
    .rst_n    (core_rst_dist_q),
    .scan_en  (scan_en),
    .in_valid (issue_valid[2]),
    .in_data  ({issue_addr[98:66], issue_mask[47:32], issue_quad[11:8]}),
    .out_valid(bank_req_valid[2]),
    .out_data ({bank_req_addr[98:66], bank_req_mask[47:32], bank_req_quad[11:8]})
  );

  tex_sideband_register #(
    .WIDTH(1)
  ) u_bank2_credit_delay (
    .core_clk(core_clk),
    .rst_n   (core_rst_dist_q),
    .in_data (bank_req_credit[2]),
    .out_data(issue_credit[2])
  );

  tex_sideband_register #(
    .WIDTH(4)
  ) u_bank2_head_delay (
    .core_clk(core_clk),
    .rst_n   (core_rst_dist_q),
    .in_data (window_head),
    .out_data(bank_window_head[11:8])
  );

  tex_sideband_register #(
    .WIDTH(1)
  ) u_bank2_invalidate_delay (
    .core_clk(core_clk),
    .rst_n   (core_rst_dist_q),
    .in_data (invalidate),
    .out_data(bank_invalidate[2])
  );

  tex_pipe_register #(
    .WIDTH(276)
  ) u_bank2_response_delay (
    .core_clk (core_clk),
    .rst_n    (core_rst_dist_q),
    .scan_en  (scan_en),
    .in_valid (bank_resp_valid[2]),
    .in_data  ({bank_resp_data[767:512], bank_resp_mask[47:32], bank_resp_quad[11:8]}),
    .out_valid(resp_valid[2]),
    .out_data ({resp_data[767:512], resp_mask[47:32], resp_quad[11:8]})
  );

  // bank 3 relay registers in the junction
  tex_pipe_register #(
    .WIDTH(53)
  ) u_bank3_request_relay (
    .core_clk (core_clk),
    .rst_n    (core_rst_dist_q),
    .scan_en  (scan_en),
    .in_valid (issue_valid[3]),
    .in_data  ({issue_addr[131:99], issue_mask[63:48], issue_quad[15:12]}),
    .out_valid(bank_req_valid[3]),
    .out_data ({bank_req_addr[131:99], bank_req_mask[63:48], bank_req_quad[15:12]})
  );

  tex_sideband_register #(
    .WIDTH(1)
  ) u_bank3_credit_relay (
    .core_clk(core_clk),
    .rst_n   (core_rst_dist_q),
    .in_data (bank_req_credit[3]),
    .out_data(issue_credit[3])
  );

  tex_sideband_register #(
    .WIDTH(4)
  ) u_bank3_head_relay (
    .core_clk(core_clk),
    .rst_n   (core_rst_dist_q),
    .in_data (window_head),
    .out_data(bank_window_head[15:12])
  );

  tex_sideband_register #(
    .WIDTH(1)
  ) u_bank3_invalidate_relay (
    .core_clk(core_clk),
    .rst_n   (core_rst_dist_q),
    .in_data (invalidate),
    .out_data(bank_invalidate[3])
  );

  tex_pipe_register #(
    .WIDTH(276)
  ) u_bank3_response_relay (
    .core_clk (core_clk),
    .rst_n    (core_rst_dist_q),
    .scan_en  (scan_en),
    .in_valid (bank_resp_valid[3]),
    .in_data  ({bank_resp_data[1023:768], bank_resp_mask[63:48], bank_resp_quad[15:12]}),
    .out_valid(resp_valid[3]),
    .out_data ({resp_data[1023:768], resp_mask[63:48], resp_quad[15:12]})
  );

  tex_bank u_bank0 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_dist_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .req_valid      (bank_req_valid[0]),
    .req_addr       (bank_req_addr[32:0]),
    .req_mask       (bank_req_mask[15:0]),
    .req_quad       (bank_req_quad[3:0]),
    .req_credit     (bank_req_credit[0]),
    .window_head    (bank_window_head[3:0]),
    .resp_valid     (bank_resp_valid[0]),
    .resp_data      (bank_resp_data[255:0]),
    .resp_mask      (bank_resp_mask[15:0]),
    .resp_quad      (bank_resp_quad[3:0]),
    .fill_valid     (fill_valid[0]),
    .fill_entry     (fill_entry),
    .fill_data      (fill_data),
    .l2_valid       (bank_l2_valid[0]),
    .l2_addr        (bank_l2_addr[32:0]),
    .l2_entry       (bank_l2_entry[2:0]),
    .l2_credit      (bank_l2_credit[0]),
    .invalidate     (bank_invalidate[0]),
    .idle           (bank_idle[0]),
    .hit_event      (bank_hit[0]),
    .miss_event     (bank_miss[0]),
    .fill_unexpected(bank_fill_unexpected[0])
  );

  tex_bank u_bank1 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_dist_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .req_valid      (bank_req_valid[1]),
    .req_addr       (bank_req_addr[65:33]),
    .req_mask       (bank_req_mask[31:16]),
    .req_quad       (bank_req_quad[7:4]),
    .req_credit     (bank_req_credit[1]),
    .window_head    (bank_window_head[7:4]),
    .resp_valid     (bank_resp_valid[1]),
    .resp_data      (bank_resp_data[511:256]),
    .resp_mask      (bank_resp_mask[31:16]),
    .resp_quad      (bank_resp_quad[7:4]),
    .fill_valid     (fill_valid[1]),
    .fill_entry     (fill_entry),
    .fill_data      (fill_data),
    .l2_valid       (bank_l2_valid[1]),
    .l2_addr        (bank_l2_addr[65:33]),
    .l2_entry       (bank_l2_entry[5:3]),
    .l2_credit      (bank_l2_credit[1]),
    .invalidate     (bank_invalidate[1]),
    .idle           (bank_idle[1]),
    .hit_event      (bank_hit[1]),
    .miss_event     (bank_miss[1]),
    .fill_unexpected(bank_fill_unexpected[1])
  );

  tex_bank u_bank2 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_dist_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .req_valid      (bank_req_valid[2]),
    .req_addr       (bank_req_addr[98:66]),
    .req_mask       (bank_req_mask[47:32]),
    .req_quad       (bank_req_quad[11:8]),
    .req_credit     (bank_req_credit[2]),
    .window_head    (bank_window_head[11:8]),
    .resp_valid     (bank_resp_valid[2]),
    .resp_data      (bank_resp_data[767:512]),
    .resp_mask      (bank_resp_mask[47:32]),
    .resp_quad      (bank_resp_quad[11:8]),
    .fill_valid     (fill_valid[2]),
    .fill_entry     (fill_entry),
    .fill_data      (fill_data),
    .l2_valid       (bank_l2_valid[2]),
    .l2_addr        (bank_l2_addr[98:66]),
    .l2_entry       (bank_l2_entry[8:6]),
    .l2_credit      (bank_l2_credit[2]),
    .invalidate     (bank_invalidate[2]),
    .idle           (bank_idle[2]),
    .hit_event      (bank_hit[2]),
    .miss_event     (bank_miss[2]),
    .fill_unexpected(bank_fill_unexpected[2])
  );

  tex_bank u_bank3 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_dist_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .req_valid      (bank_req_valid[3]),
    .req_addr       (bank_req_addr[131:99]),
    .req_mask       (bank_req_mask[63:48]),
    .req_quad       (bank_req_quad[15:12]),
    .req_credit     (bank_req_credit[3]),
    .window_head    (bank_window_head[15:12]),
    .resp_valid     (bank_resp_valid[3]),
    .resp_data      (bank_resp_data[1023:768]),
    .resp_mask      (bank_resp_mask[63:48]),
    .resp_quad      (bank_resp_quad[15:12]),
    .fill_valid     (bank3_fill_valid),
    .fill_entry     (bank3_fill_entry),
    .fill_data      (bank3_fill_data),
    .l2_valid       (bank3_l2_valid),
    .l2_addr        (bank3_l2_addr),
    .l2_entry       (bank3_l2_entry),
    .l2_credit      (bank3_l2_credit),
    .invalidate     (bank_invalidate[3]),
    .idle           (bank_idle[3]),
    .hit_event      (bank_hit[3]),
    .miss_event     (bank_miss[3]),
    .fill_unexpected(bank_fill_unexpected[3])
  );

  tex_pipe_register #(
    .WIDTH(259)
  ) u_bank3_fill_relay (
    .core_clk (core_clk),
    .rst_n    (core_rst_dist_q),
    .scan_en  (scan_en),
    .in_valid (fill_valid[3]),
    .in_data  ({fill_entry, fill_data}),
    .out_valid(bank3_fill_valid),
    .out_data ({bank3_fill_entry, bank3_fill_data})
  );

  // bank 3 l2 request and its credit cross the south leg, so they take a relay like the other buses
  tex_pipe_register #(
    .WIDTH(36)
  ) u_bank3_l2_relay (
    .core_clk (core_clk),
    .rst_n    (core_rst_dist_q),
    .scan_en  (scan_en),
    .in_valid (bank3_l2_valid),
    .in_data  ({bank3_l2_addr, bank3_l2_entry}),
    .out_valid(bank_l2_valid[3]),
    .out_data ({bank_l2_addr[131:99], bank_l2_entry[11:9]})
  );

  tex_sideband_register #(
    .WIDTH(1)
  ) u_bank3_l2_credit_relay (
    .core_clk(core_clk),
    .rst_n   (core_rst_dist_q),
    .in_data (bank_l2_credit[3]),
    .out_data(bank3_l2_credit)
  );

  // crossbar, assembly window and texel register
  tex_assembly u_assembly (
    .core_clk    (core_clk),
    .rst_n       (core_rst_dist_q),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_word    (rec_word),
    .lookup_valid(bank_resp_valid),
    .lookup_quad (bank_resp_quad),
    .resp_valid  (resp_valid),
    .resp_data   (resp_data),
    .resp_mask   (resp_mask),
    .resp_quad   (resp_quad),
    .texel_valid (texel_valid_q),
    .texel_data  (texel_data),
    .head        (window_head),
    .empty       (record_empty)
  );

  // l2 requests and fills
  // L2 port registers
  // The L2 inputs arrive 550 ps into the 909 ps cycle, so the fill and the credit are each
  // taken into a register at the port with no logic in front of it, and reach the arbiter a
  // cycle later.
  logic         port_credit;
  logic         port_fill_valid;
  logic [4:0]   port_fill_id;
  logic [255:0] port_fill_data;

  tex_pipe_register #(
    .WIDTH(261)
  ) u_l2_fill_port (
    .core_clk (core_clk),
    .rst_n    (core_rst_dist_q),
    .scan_en  (scan_en),
    .in_valid (l2_fill_valid),
    .in_data  ({l2_fill_id, l2_fill_data}),
    .out_valid(port_fill_valid),
    .out_data ({port_fill_id, port_fill_data})
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_dist_q) begin
      port_credit <= 1'b0;
    end else begin
      port_credit <= l2_req_credit;
    end
  end

  tex_l2_arbiter u_l2_arbiter (
    .core_clk       (core_clk),
    .rst_n          (core_rst_dist_q),
    .scan_en        (scan_en),
    .bank_valid     (bank_l2_valid),
    .bank_addr      (bank_l2_addr),
    .bank_entry     (bank_l2_entry),
    .bank_credit    (bank_l2_credit),
    .l2_req_valid   (l2_req_valid_q),
    .l2_req_sector  (l2_req_sector),
    .l2_req_id      (l2_req_id),
    .l2_req_credit  (port_credit),
    .l2_fill_valid  (port_fill_valid),
    .l2_fill_id     (port_fill_id),
    .l2_fill_data   (port_fill_data),
    .fill_valid     (fill_valid),
    .fill_entry     (fill_entry),
    .fill_data      (fill_data),
    .fill_unexpected(l2_fill_unexpected),
    .credit_overflow(credit_overflow),
    .idle           (l2_idle)
  );

  // control and status registers
  tex_registers u_registers (
    .core_clk            (core_clk),
    .rst_n               (core_rst_dist_q),
    .ring_rst_n          (ring_rst_n),
    .ring_req_toggle     (ring_req_toggle),
    .ring_req_write      (ring_req_write),
    .ring_req_offset     (ring_req_offset),
    .ring_req_data       (ring_req_data),
    .core_ack_toggle     (core_ack_toggle),
    .core_rdata          (core_rdata),
    .quad_retire         (texel_valid_q),
    .bank_hit            (bank_hit),
    .bank_miss           (bank_miss),
    .bank_fill_unexpected(bank_fill_unexpected),
    .l2_fill_unexpected  (l2_fill_unexpected),
    .credit_overflow     (credit_overflow),
    .replay_full         (status_replay_full),
    .coalescer_idle      (coalescer_idle),
    .record_empty        (record_empty),
    .bank_idle           (bank_idle),
    .l2_idle             (l2_idle),
    .block               (block),
    .invalidate          (invalidate),
    .status_clear        (status_clear)
  );

  // register ring node
  tex_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid_q),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .ring_req_toggle(ring_req_toggle),
    .ring_req_write (ring_req_write),
    .ring_req_offset(ring_req_offset),
    .ring_req_data  (ring_req_data),
    .core_ack_toggle(core_ack_toggle),
    .core_rdata     (core_rdata)
  );

endmodule
