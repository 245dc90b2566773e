module tex_coalescer_compare (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         stage1_valid,
  input  logic [3:0]   stage1_quad,
  input  logic [559:0] stage1_sector,
  output logic         stage2_ready,

  input  logic         stage3_ready,
  output logic         stage2_valid,
  output logic [3:0]   stage2_quad,
  output logic [559:0] stage2_sector,
  output logic [119:0] stage2_equal,
  output logic         occupied_next
);

  logic         stage2_valid_q;
  logic [3:0]   stage2_quad_q;
  logic [559:0] stage2_sector_q;
  logic [119:0] stage2_equal_q;
  logic [119:0] equal;

  // pair (i, j), i < j, at bit j*(j-1)/2 + i
  for (genvar j = 1; j < 16; j++) begin : g_column
    for (genvar i = 0; i < j; i++) begin : g_row
      assign equal[j * (j - 1) / 2 + i] = stage1_sector[35 * i +: 35] == stage1_sector[35 * j +: 35];
    end
  end

  assign stage2_ready = ~stage2_valid_q | stage3_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else if (stage2_ready) begin
      stage2_valid_q <= stage1_valid;
    end
  end

  // compare register
  logic stage2_clk;

  tex_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (stage2_ready & stage1_valid),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_quad_q <= stage1_quad;
    stage2_sector_q <= stage1_sector;
    stage2_equal_q <= equal;
  end

  assign stage2_valid = stage2_valid_q;
  assign stage2_quad = stage2_quad_q;
  assign stage2_sector = stage2_sector_q;
  assign stage2_equal = stage2_equal_q;
  assign occupied_next = stage2_ready ? stage1_valid : 1'b1;

endmodule
