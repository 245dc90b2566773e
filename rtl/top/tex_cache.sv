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

endmodule
