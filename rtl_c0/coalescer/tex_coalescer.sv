`include "tex_defines.svh"

module tex_coalescer #(
  parameter int REPLAY_ENTRIES = `TEX_REPLAY_ENTRIES
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // the chains are stitched in layout, so scan_in has no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  logic rst_q;
  logic clear_q;
  logic replay_full_q;
  logic idle_q;

  // partition reset
  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  // pipeline handshake
  logic         stage2_ready;
  logic         advance;

  // stage 1
  logic         stage1_valid;
  logic [3:0]   stage1_quad;
  logic [559:0] stage1_sector;
  logic         skid_occupied;

  tex_coalescer_skid u_skid (
    .clk          (core_clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_sector   (req_sector),
    .req_word     (req_word),
    .req_ready    (req_ready),
    .block        (block),
    .quad_retire  (quad_retire),
    .rec_valid    (rec_valid),
    .rec_word     (rec_word),
    .stage2_ready (stage2_ready),
    .stage1_valid (stage1_valid),
    .stage1_quad  (stage1_quad),
    .stage1_sector(stage1_sector),
    .occupied_next(skid_occupied)
  );

  // stage 2
  logic         stage2_valid;
  logic [3:0]   stage2_quad;
  logic [559:0] stage2_sector;
  logic [119:0] stage2_equal;
  logic         compare_occupied;

  tex_coalescer_compare u_compare (
    .clk          (core_clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .stage1_valid (stage1_valid),
    .stage1_quad  (stage1_quad),
    .stage1_sector(stage1_sector),
    .stage2_ready (stage2_ready),
    .stage3_ready (advance),
    .stage2_valid (stage2_valid),
    .stage2_quad  (stage2_quad),
    .stage2_sector(stage2_sector),
    .stage2_equal (stage2_equal),
    .occupied_next(compare_occupied)
  );

  // stage 3
  logic [15:0]  next_request;
  logic [63:0]  next_rank;
  logic [4:0]   next_count;
  logic [3:0]   next_listed;
  logic         stage3_valid;
  logic [3:0]   stage3_quad;
  logic [527:0] stage3_addr;
  logic [255:0] stage3_mask;
  logic [63:0]  stage3_bank;
  logic         select_occupied;

  tex_coalescer_select u_select (
    .clk          (core_clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .stage2_valid (stage2_valid),
    .stage2_quad  (stage2_quad),
    .stage2_sector(stage2_sector),
    .stage2_equal (stage2_equal),
    .advance      (advance),
    .next_request (next_request),
    .next_rank    (next_rank),
    .next_count   (next_count),
    .next_listed  (next_listed),
    .stage3_valid (stage3_valid),
    .stage3_quad  (stage3_quad),
    .stage3_addr  (stage3_addr),
    .stage3_mask  (stage3_mask),
    .stage3_bank  (stage3_bank),
    .occupied_next(select_occupied)
  );

  // stage 4
  localparam int COUNT_WIDTH = $clog2(REPLAY_ENTRIES + 1);

  logic [3:0]             replay_waiting;
  logic [COUNT_WIDTH-1:0] replay_free;
  logic [131:0]           replay_addr;
  logic [63:0]            replay_mask;
  logic [15:0]            replay_quad;
  logic [3:0]             replay_pop;
  logic [255:0]           replay_slot;
  logic [4:0]             replay_count;
  logic                   replay_all;
  logic [15:0]            replay_accepted;
  logic                   replay_occupied;
  logic                   replay_full;
  logic                   issue_occupied;

  tex_coalescer_scheduler #(
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_scheduler (
    .clk            (core_clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .stage2_valid   (stage2_valid),
    .next_request   (next_request),
    .next_rank      (next_rank),
    .next_count     (next_count),
    .next_listed    (next_listed),
    .advance        (advance),
    .stage3_valid   (stage3_valid),
    .stage3_quad    (stage3_quad),
    .stage3_addr    (stage3_addr),
    .stage3_mask    (stage3_mask),
    .stage3_bank    (stage3_bank),
    .replay_waiting (replay_waiting),
    .replay_free    (replay_free),
    .replay_addr    (replay_addr),
    .replay_mask    (replay_mask),
    .replay_quad    (replay_quad),
    .replay_pop     (replay_pop),
    .replay_slot    (replay_slot),
    .replay_count   (replay_count),
    .replay_all     (replay_all),
    .replay_accepted(replay_accepted),
    .issue_valid    (issue_valid),
    .issue_addr     (issue_addr),
    .issue_mask     (issue_mask),
    .issue_quad     (issue_quad),
    .issue_credit   (issue_credit),
    .occupied_next  (issue_occupied)
  );

  tex_coalescer_replay #(
    .ENTRIES    (REPLAY_ENTRIES),
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_replay (
    .clk           (core_clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .pop           (replay_pop),
    .waiting       (replay_waiting),
    .free          (replay_free),
    .oldest_addr   (replay_addr),
    .oldest_mask   (replay_mask),
    .oldest_quad   (replay_quad),
    .offer_slot    (replay_slot),
    .offer_count   (replay_count),
    .offer_all     (replay_all),
    .offer_accepted(replay_accepted),
    .offer_quad    (stage3_quad),
    .offer_addr    (stage3_addr),
    .offer_mask    (stage3_mask),
    .offer_bank    (stage3_bank),
    .occupied_next (replay_occupied),
    .full          (replay_full)
  );

  // status
  // the replay-full flag is sticky, and a full queue in the cycle of a clear
  // leaves it set. clear_q and replay_full_q keep their A0 names, because the
  // metal change drives them from spares.
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      clear_q <= 1'b0;
      replay_full_q <= 1'b0;
      idle_q <= 1'b1;
    end else begin
      clear_q <= status_clear;
      replay_full_q <= replay_full | (replay_full_q & ~clear_q);
      idle_q <= ~(skid_occupied | compare_occupied | select_occupied | replay_occupied | issue_occupied);
    end
  end

  assign idle = idle_q;
  assign status_replay_full = replay_full_q;

  assign scan_out = '0;

endmodule
