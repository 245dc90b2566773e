module tex_coalescer_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         stage2_valid,
  input  logic [3:0]   stage2_quad,
  input  logic [559:0] stage2_sector,
  input  logic [119:0] stage2_equal,

  input  logic         advance,
  output logic [15:0]  next_request,
  output logic [63:0]  next_rank,
  output logic [4:0]   next_count,
  output logic [3:0]   next_listed,

  output logic         stage3_valid,
  output logic [3:0]   stage3_quad,
  output logic [527:0] stage3_addr,
  output logic [255:0] stage3_mask,
  output logic [63:0]  stage3_bank,
  output logic         occupied_next
);

  logic         stage3_valid_q;
  logic [3:0]   quad_q;
  logic [527:0] addr_q;
  logic [119:0] merge_q;
  logic [63:0]  bank_q;

  logic [15:0]  request;
  logic [63:0]  bank;

  // unique sectors
  // a texel is a request when no lower texel shares its sector. equality is
  // transitive, so texel k maps to request i exactly when pair (i, k) is
  // equal, and the stored pair bits are the slot masks.
  assign request[0] = 1'b1;

  for (genvar k = 1; k < 16; k++) begin : g_request
    assign request[k] = ~|stage2_equal[k * (k - 1) / 2 +: k];
  end

  // request order
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      next_rank[4 * i +: 4] = '0;
      for (int j = 0; j < i; j++) begin
        next_rank[4 * i +: 4] = next_rank[4 * i +: 4] + 4'(request[j]);
      end
    end
    next_count = '0;
    for (int j = 0; j < 16; j++) begin
      next_count = next_count + 5'(request[j]);
    end
  end

  // bank lists
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar i = 0; i < 16; i++) begin : g_texel
      assign bank[16 * b + i] = stage2_sector[35 * i + 2 +: 2] == 2'(b);
    end

    assign next_listed[b] = |(request & bank[16 * b +: 16]);
  end

  assign next_request = request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid_q <= 1'b0;
    end else if (advance) begin
      stage3_valid_q <= stage2_valid;
    end
  end

  // scheduler register
  logic stage3_clk;

  tex_clock_gate u_stage3_gate (
    .clk        (clk),
    .enable     (advance & stage2_valid),
    .test_enable(scan_en),
    .gated_clk  (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    quad_q <= stage2_quad;
    for (int i = 0; i < 16; i++) begin
      addr_q[33 * i +: 33] <= {stage2_sector[35 * i + 4 +: 31], stage2_sector[35 * i +: 2]};
    end
    merge_q <= stage2_equal;
    bank_q <= bank;
  end

  // slot masks
  for (genvar i = 0; i < 16; i++) begin : g_mask
    for (genvar k = 0; k < 16; k++) begin : g_slot
      if (k == i) begin : g_self
        assign stage3_mask[16 * i + k] = 1'b1;
      end else if (k > i) begin : g_later
        assign stage3_mask[16 * i + k] = merge_q[k * (k - 1) / 2 + i];
      end else begin : g_earlier
        assign stage3_mask[16 * i + k] = 1'b0;
      end
    end
  end

  assign stage3_valid = stage3_valid_q;
  assign stage3_quad = quad_q;
  assign stage3_addr = addr_q;
  assign stage3_bank = bank_q;
  assign occupied_next = advance ? stage2_valid : stage3_valid_q;

endmodule
