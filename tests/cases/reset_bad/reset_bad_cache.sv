module reset_bad_cache (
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

  logic       design_ready;
  logic [4:0] design_id;
  logic       design_ack;
  logic       ready_copy_q;
  logic       ack_q;
  logic       stray_bit;

  tex_cache u_design (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .req_valid     (req_valid),
    .req_ready     (design_ready),
    .req_sector    (req_sector),
    .req_word      (req_word),
    .texel_valid   (texel_valid),
    .texel_data    (texel_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_sector (l2_req_sector),
    .l2_req_id     (design_id),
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
    .ring_out_ack  (design_ack),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data),
    .ring_node_id  (ring_node_id),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ready registered once more, without the gate on the reset pin
  always_ff @(posedge core_clk) ready_copy_q <= design_ready;
  assign req_ready = ready_copy_q;

  // an acknowledge register that no reset clears and that loads only with a packet
  always_ff @(posedge ring_clk) if (ring_out_valid) ack_q <= design_ack;
  assign ring_out_ack = ack_q;

  // one request id bit that nothing drives
  assign l2_req_id = design_id ^ {4'd0, stray_bit};

endmodule
