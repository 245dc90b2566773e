`include "tex_defines.svh"

module tex_coalescer #(
  parameter int REPLAY_ENTRIES = `TEX_REPLAY_ENTRIES
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  input  logic [559:0] req_sector,
  input  logic [47:0]  req_word,
  output logic         req_ready,

  input  logic         block,
  input  logic         quad_retire,
  output logic         rec_valid,
  output logic [47:0]  rec_word,

  output logic [3:0]   issue_valid,
  output logic [131:0] issue_addr,
  output logic [63:0]  issue_mask,
  output logic [15:0]  issue_quad,
  input  logic [3:0]   issue_credit,

  output logic         idle,
  output logic         status_replay_full,
  input  logic         status_clear
);

endmodule
