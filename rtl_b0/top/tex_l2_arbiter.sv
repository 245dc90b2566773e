module tex_l2_arbiter (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   bank_valid,
  input  logic [131:0] bank_addr,
  input  logic [11:0]  bank_entry,
  output logic [3:0]   bank_credit,

  output logic         l2_req_valid,
  output logic [34:0]  l2_req_sector,
  output logic [4:0]   l2_req_id,
  input  logic         l2_req_credit,

  input  logic         l2_fill_valid,
  input  logic [4:0]   l2_fill_id,
  input  logic [255:0] l2_fill_data,
  output logic [3:0]   fill_valid,
  output logic [2:0]   fill_entry,
  output logic [255:0] fill_data,

  output logic         fill_unexpected,
  output logic         credit_overflow,
  output logic         idle
);

  logic [35:0] slot_q [4][2];
  logic [3:0]  write_slot_q;
  logic [3:0]  read_slot_q;
  logic [1:0]  count_q [4];
  logic [35:0] head [4];
  logic [3:0]  pending;

  logic [1:0]  last_q;
  logic [1:0]  grant_bank;
  logic [1:0]  candidate;
  logic [3:0]  grant;
  logic        send;

  logic [4:0]  credit_q;
  logic        overflow;
  logic        fill_clk;

  // request buffers, two per bank, {addr, entry}
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_valid[b]) begin
        slot_q[b][write_slot_q[b]] <= {bank_addr[33*b +: 33], bank_entry[3*b +: 3]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_slot_q <= '0;
      read_slot_q <= '0;
      for (int b = 0; b < 4; b++) begin
        count_q[b] <= '0;
      end
    end else begin
      write_slot_q <= write_slot_q ^ bank_valid;
      read_slot_q <= read_slot_q ^ grant;
      for (int b = 0; b < 4; b++) begin
        count_q[b] <= count_q[b] + 2'(bank_valid[b]) - 2'(grant[b]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head[b] = slot_q[b][read_slot_q[b]];
      pending[b] = count_q[b] != 2'd0;
    end
  end

  assign idle = pending == 4'd0;

  // round robin, starting after the last bank served
  assign send = pending != 4'd0 && credit_q != 5'd0;

  always_comb begin
    grant_bank = last_q;
    candidate = last_q;
    for (int k = 3; k >= 0; k--) begin
      candidate = last_q + 2'(k) + 2'd1;
      if (pending[candidate]) begin
        grant_bank = candidate;
      end
    end
    grant = '0;
    grant[grant_bank] = send;
  end

  // credit counter
  assign overflow = l2_req_credit && credit_q == 5'd31 && !send;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      bank_credit <= '0;
      last_q <= '0;
      credit_q <= '0;
      credit_overflow <= 1'b0;
    end else begin
      l2_req_valid <= send;
      bank_credit <= grant;
      if (send) begin
        last_q <= grant_bank;
      end
      credit_q <= credit_q + 5'(l2_req_credit && !overflow) - 5'(send);
      credit_overflow <= overflow;
    end
  end

  // l2 request register, sector address with the bank bits restored
  always_ff @(posedge core_clk) begin
    if (send) begin
      l2_req_sector <= {head[grant_bank][35:5], grant_bank, head[grant_bank][4:3]};
      l2_req_id <= {grant_bank, head[grant_bank][2:0]};
    end
  end

  // ids outstanding at the port
  // A request is outstanding from the cycle in which it leaves on the port until its fill. A
  // bank counts an entry as sent once it has passed it to this buffer, where it may still wait
  // for a credit (and in the relay of u_bank3 before that), so only the port knows which ids L2
  // may answer. A fill for an id that is not outstanding is dropped here and reported. The
  // fill and credit inputs reach this arbiter through the top's port registers, a cycle after
  // they were on the port, so the bits follow the port a cycle behind as well: each is set
  // from the request registers, a cycle after its request was on the port.
  logic [31:0] outstanding_q;
  logic        fill_expected;

  assign fill_expected = outstanding_q[l2_fill_id];

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 32; i++) begin
      if (!rst_n) begin
        outstanding_q[i] <= 1'b0;
      end else if (l2_req_valid && l2_req_id == 5'(i)) begin
        outstanding_q[i] <= 1'b1;
      end else if (l2_fill_valid && l2_fill_id == 5'(i)) begin
        outstanding_q[i] <= 1'b0;
      end
    end
  end

  // fill register and fan-out
  // The outstanding check has a register of its own beside the fill register and gates the
  // valid on its way out, so the fill register's input logic stays as it was.
  logic [3:0] fill_bank_q;
  logic       fill_expected_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_bank_q <= '0;
      fill_expected_q <= 1'b0;
      fill_unexpected <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        fill_bank_q[b] <= l2_fill_valid && l2_fill_id[4:3] == 2'(b);
      end
      fill_expected_q <= fill_expected;
      fill_unexpected <= l2_fill_valid && !fill_expected;
    end
  end

  assign fill_valid = fill_bank_q & {4{fill_expected_q}};

  tex_clock_gate u_fill_gate (
    .clk        (core_clk),
    .enable     (l2_fill_valid),
    .test_enable(scan_en),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_entry <= l2_fill_id[2:0];
    fill_data <= l2_fill_data;
  end

endmodule
