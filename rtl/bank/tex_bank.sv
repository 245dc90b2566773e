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

endmodule
