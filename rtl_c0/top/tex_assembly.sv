module tex_assembly (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          rec_valid,
  input  logic [47:0]   rec_word,

  input  logic [3:0]    lookup_valid,
  input  logic [15:0]   lookup_quad,

  input  logic [3:0]    resp_valid,
  input  logic [1023:0] resp_data,
  input  logic [63:0]   resp_mask,
  input  logic [15:0]   resp_quad,

  output logic          texel_valid,
  output logic [511:0]  texel_data,
  output logic [3:0]    head,
  output logic          empty
);

  logic [3:0]   write_tag_q;
  logic [4:0]   record_count_q;
  logic [47:0]  record_q [16];

  logic [3:0]   head_q;
  logic [15:0]  filled_q [8];
  logic [31:0]  window_q [8][16];

  logic [31:0]  sector_word [4][8];
  logic [47:0]  word_index_q [4];
  logic [31:0]  bank_word [4][16];
  logic [15:0]  write_slot [8];
  logic [31:0]  write_data [8][16];
  logic [15:0]  head_write;
  logic [31:0]  head_data [16];
  logic [15:0]  head_filled;
  logic [511:0] texel_next;
  logic         complete;
  logic         texel_clk;

  // quad records, one entry per quad tag
  for (genvar i = 0; i < 16; i++) begin : g_record
    logic record_clk;

    tex_clock_gate u_record_gate (
      .clk        (core_clk),
      .enable     (rec_valid && write_tag_q == 4'(i)),
      .test_enable(scan_en),
      .gated_clk  (record_clk)
    );

    logic [47:0] entry_q;

    always_ff @(posedge record_clk) begin
      entry_q <= rec_word;
    end

    assign record_q[i] = entry_q;
  end

  // The record is looked up with the quad tag straight from each bank, so the
  // word indices are registered beside the response and the lookup stays off
  // the crossbar path.
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (lookup_valid[b]) begin
        word_index_q[b] <= record_q[lookup_quad[4*b +: 4]];
      end
    end
  end

  // word select per bank and slot
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 8; w++) begin
        sector_word[b][w] = resp_data[256*b + 32*w +: 32];
      end
      for (int s = 0; s < 16; s++) begin
        bank_word[b][s] = sector_word[b][word_index_q[b][3*s +: 3]];
      end
    end
  end

  // bank select per window entry and slot
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      for (int s = 0; s < 16; s++) begin
        write_slot[e][s] = 1'b0;
        write_data[e][s] = '0;
        for (int b = 0; b < 4; b++) begin
          if (resp_valid[b] && resp_quad[4*b +: 3] == 3'(e) && resp_mask[16*b + s]) begin
            write_slot[e][s] = 1'b1;
            write_data[e][s] = write_data[e][s] | bank_word[b][s];
          end
        end
      end
    end
  end

  // head group merged with this cycle's writes
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      head_write[s] = 1'b0;
      head_data[s] = '0;
      for (int b = 0; b < 4; b++) begin
        if (resp_valid[b] && resp_quad[4*b +: 3] == head_q[2:0] && resp_mask[16*b + s]) begin
          head_write[s] = 1'b1;
          head_data[s] = head_data[s] | bank_word[b][s];
        end
      end
    end
  end

  assign head_filled = filled_q[head_q[2:0]];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      if (head_filled[s]) begin
        texel_next[32*s +: 32] = window_q[head_q[2:0]][s];
      end else begin
        texel_next[32*s +: 32] = head_data[s];
      end
    end
  end

  assign complete = &(head_filled | head_write);

  // assembly window
  for (genvar e = 0; e < 8; e++) begin : g_entry
    for (genvar s = 0; s < 16; s++) begin : g_slot
      logic slot_clk;

      tex_clock_gate u_slot_gate (
        .clk        (core_clk),
        .enable     (write_slot[e][s]),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );

      logic [31:0] word_q;

      always_ff @(posedge slot_clk) begin
        word_q <= write_data[e][s];
      end

      assign window_q[e][s] = word_q;
    end
  end

  // texel group register
  tex_clock_gate u_texel_gate (
    .clk        (core_clk),
    .enable     (complete),
    .test_enable(scan_en),
    .gated_clk  (texel_clk)
  );

  always_ff @(posedge texel_clk) begin
    texel_data <= texel_next;
  end

  // head, record count and filled masks
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_tag_q <= '0;
      record_count_q <= '0;
      head_q <= '0;
      texel_valid <= 1'b0;
      for (int e = 0; e < 8; e++) begin
        filled_q[e] <= '0;
      end
    end else begin
      if (rec_valid) begin
        write_tag_q <= write_tag_q + 4'd1;
      end
      record_count_q <= record_count_q + 5'(rec_valid) - 5'(complete);
      texel_valid <= complete;
      if (complete) begin
        head_q <= head_q + 4'd1;
      end
      for (int e = 0; e < 8; e++) begin
        if (complete && head_q[2:0] == 3'(e)) begin
          filled_q[e] <= '0;
        end else begin
          filled_q[e] <= filled_q[e] | write_slot[e];
        end
      end
    end
  end

  assign head = head_q;
  assign empty = record_count_q == 5'd0;

endmodule
