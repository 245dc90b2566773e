module tex_coalescer_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic [559:0] req_sector,
  input  logic [47:0]  req_word,
  output logic         req_ready,

  input  logic         block,
  input  logic         quad_retire,
  output logic         rec_valid,
  output logic [47:0]  rec_word,

  input  logic         stage2_ready,
  output logic         stage1_valid,
  output logic [3:0]   stage1_quad,
  output logic [559:0] stage1_sector,
  output logic         occupied_next
);

  logic         ready_q;
  logic         block_q;
  logic         retire_q;
  logic [3:0]   tag_q;
  logic [4:0]   inflight_q;
  logic         skid_valid_q;
  logic [3:0]   skid_quad_q;
  logic [559:0] skid_sector_q;
  logic         stage1_valid_q;
  logic [3:0]   stage1_quad_q;
  logic [559:0] stage1_sector_q;
  logic         rec_valid_q;
  logic [47:0]  rec_word_q;

  logic         transfer;
  logic         stage1_load;
  logic         skid_valid_next;
  logic         stage1_valid_next;
  logic [4:0]   inflight_next;
  logic         ready_next;

  // handshake
  assign transfer = req_valid & ready_q;
  assign stage1_load = ~stage1_valid_q | stage2_ready;

  assign skid_valid_next = skid_valid_q ? ~stage1_load : transfer & ~stage1_load;
  assign stage1_valid_next = stage1_load ? skid_valid_q | transfer : 1'b1;

  // ready
  // both outcomes of this cycle's transfer are prepared, so req_valid only
  // picks one of them.
  logic [4:0] inflight_hold;
  logic [4:0] inflight_up;
  logic       ready_hold;
  logic       ready_up;

  assign inflight_hold = inflight_q - {4'd0, retire_q};
  assign inflight_up = inflight_hold + 5'd1;
  assign ready_hold = ~(skid_valid_q & ~stage1_load) & (inflight_hold < 5'd16) & ~block_q;
  assign ready_up = stage1_load & (inflight_up < 5'd16) & ~block_q;
  assign inflight_next = transfer ? inflight_up : inflight_hold;
  assign ready_next = transfer ? ready_up : ready_hold;

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      block_q <= 1'b0;
      retire_q <= 1'b0;
      tag_q <= '0;
      inflight_q <= '0;
      skid_valid_q <= 1'b0;
      stage1_valid_q <= 1'b0;
      rec_valid_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      block_q <= block;
      retire_q <= quad_retire;
      tag_q <= transfer ? tag_q + 4'd1 : tag_q;
      inflight_q <= inflight_next;
      skid_valid_q <= skid_valid_next;
      stage1_valid_q <= stage1_valid_next;
      rec_valid_q <= transfer;
    end
  end

  // skid register
  // the skid loads from the pins whenever it is empty, so its enable does not
  // wait for the stall decision of the later stages.
  logic skid_clk;

  tex_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (~skid_valid_q & req_valid),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_quad_q <= tag_q;
    skid_sector_q <= req_sector;
  end

  // request register
  logic stage1_clk;

  tex_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (stage1_load & (skid_valid_q | transfer)),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_quad_q <= skid_valid_q ? skid_quad_q : tag_q;
    stage1_sector_q <= skid_valid_q ? skid_sector_q : req_sector;
  end

  // quad record
  logic record_clk;

  tex_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (transfer),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_word_q <= req_word;
  end

  assign req_ready = ready_q;
  assign rec_valid = rec_valid_q;
  assign rec_word = rec_word_q;
  assign stage1_valid = stage1_valid_q;
  assign stage1_quad = stage1_quad_q;
  assign stage1_sector = stage1_sector_q;
  assign occupied_next = transfer | skid_valid_q | ~stage1_load;

endmodule
