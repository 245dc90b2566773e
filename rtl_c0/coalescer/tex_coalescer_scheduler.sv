module tex_coalescer_scheduler #(
  parameter int COUNT_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   stage2_valid,
  input  logic [15:0]            next_request,
  input  logic [63:0]            next_rank,
  input  logic [4:0]             next_count,
  input  logic [3:0]             next_listed,
  output logic                   advance,

  input  logic                   stage3_valid,
  input  logic [3:0]             stage3_quad,
  input  logic [527:0]           stage3_addr,
  input  logic [255:0]           stage3_mask,
  input  logic [63:0]            stage3_bank,

  input  logic [3:0]             replay_waiting,
  input  logic [COUNT_WIDTH-1:0] replay_free,
  input  logic [131:0]           replay_addr,
  input  logic [63:0]            replay_mask,
  input  logic [15:0]            replay_quad,
  output logic [3:0]             replay_pop,
  output logic [255:0]           replay_slot,
  output logic [4:0]             replay_count,
  output logic                   replay_all,
  output logic [15:0]            replay_accepted,

  output logic [3:0]             issue_valid,
  output logic [131:0]           issue_addr,
  output logic [63:0]            issue_mask,
  output logic [15:0]            issue_quad,
  input  logic [3:0]             issue_credit,
  output logic                   occupied_next
);

  // progress of the quad in the scheduler register
  logic [15:0] pending_q;
  logic [3:0]  rank_q [16];
  logic [4:0]  count_q;
  logic [3:0]  listed_q;

  logic [3:0]  credit_q [4];
  logic [3:0]  credit_ok_q;
  logic [3:0]  credit_return_q;
  logic [3:0]  issue_valid_q;

  logic [15:0] candidate [4];
  logic [15:0] below [4];
  logic [3:0]  direct;
  logic [3:0]  issue;
  logic [15:0] direct_pick;
  logic [15:0] offer;
  logic [2:0]  direct_count;
  logic [4:0]  offer_count;
  logic        all_accepted;
  logic [15:0] fits;
  logic [15:0] accepted;
  logic [15:0] remaining;
  logic [3:0]  offer_rank [16];

  // direct issue from the scheduler register
  // a bank takes the lowest pending request of the current quad only while
  // it has no replay entry, so older entries always go first.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [15:0] listed;

    assign listed = pending_q & stage3_bank[16 * b +: 16];
    assign below[b][0] = 1'b0;

    for (genvar i = 1; i < 16; i++) begin : g_below
      assign below[b][i] = |listed[i-1:0];
    end

    assign candidate[b] = listed & ~below[b];
    assign replay_pop[b] = credit_ok_q[b] & replay_waiting[b];
    assign direct[b] = credit_ok_q[b] & ~replay_waiting[b] & listed_q[b];
    assign issue[b] = replay_pop[b] | direct[b];
  end

  assign direct_pick = ({16{direct[0]}} & candidate[0]) |
                       ({16{direct[1]}} & candidate[1]) |
                       ({16{direct[2]}} & candidate[2]) |
                       ({16{direct[3]}} & candidate[3]);

  // the rest goes to the replay queue
  // each request keeps its rank among the pending ones. a direct issue below
  // it lowers its rank among those offered to the replay queue.
  assign offer = pending_q & ~direct_pick;
  assign direct_count = 3'(direct[0]) + 3'(direct[1]) + 3'(direct[2]) + 3'(direct[3]);
  assign offer_count = count_q - 5'(direct_count);
  assign all_accepted = 6'(offer_count) <= 6'(replay_free);

  for (genvar i = 0; i < 16; i++) begin : g_offer
    logic [2:0]  skipped;
    logic [15:0] slot;

    assign skipped = 3'(direct[0] & below[0][i]) + 3'(direct[1] & below[1][i]) +
                     3'(direct[2] & below[2][i]) + 3'(direct[3] & below[3][i]);
    assign offer_rank[i] = rank_q[i] - 4'(skipped);
    assign slot = (16'd1 << rank_q[i]) >> skipped;
    assign replay_slot[16 * i +: 16] = offer[i] ? slot : 16'd0;
    assign accepted[i] = |(replay_slot[16 * i +: 16] & fits);
  end

  for (genvar k = 0; k < 16; k++) begin : g_fits
    assign fits[k] = 6'(k) < 6'(replay_free);
  end

  assign remaining = offer & ~accepted;
  assign advance = ~stage3_valid | all_accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      count_q <= '0;
      listed_q <= '0;
    end else if (advance) begin
      pending_q <= stage2_valid ? next_request : '0;
      count_q <= stage2_valid ? next_count : '0;
      listed_q <= stage2_valid ? next_listed : '0;
    end else begin
      pending_q <= remaining;
      count_q <= offer_count - 5'(replay_free);
      for (int b = 0; b < 4; b++) begin
        listed_q[b] <= |(remaining & stage3_bank[16 * b +: 16]);
      end
    end
  end

  // ranks are read only for pending requests, so they need no reset
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      rank_q[i] <= advance ? next_rank[4 * i +: 4] : offer_rank[i] - 4'(replay_free);
    end
  end

  // credits
  for (genvar b = 0; b < 4; b++) begin : g_credit
    logic [3:0] credit_next;

    assign credit_next = credit_q[b] + 4'(credit_return_q[b]) - 4'(issue[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[b] <= 4'd8;
        credit_ok_q[b] <= 1'b1;
      end else begin
        credit_q[b] <= credit_next;
        credit_ok_q[b] <= credit_next != 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
      issue_valid_q <= '0;
    end else begin
      credit_return_q <= issue_credit;
      issue_valid_q <= issue;
    end
  end

  // issue register
  for (genvar b = 0; b < 4; b++) begin : g_issue
    logic [32:0] direct_addr;
    logic [15:0] direct_mask;
    logic [32:0] addr_q;
    logic [15:0] mask_q;
    logic [3:0]  quad_q;
    logic        issue_clk;

    always_comb begin
      direct_addr = '0;
      direct_mask = '0;
      for (int i = 0; i < 16; i++) begin
        direct_addr = direct_addr | ({33{candidate[b][i]}} & stage3_addr[33 * i +: 33]);
        direct_mask = direct_mask | ({16{candidate[b][i]}} & stage3_mask[16 * i +: 16]);
      end
    end

    tex_clock_gate u_issue_gate (
      .clk        (clk),
      .enable     (issue[b]),
      .test_enable(scan_en),
      .gated_clk  (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      addr_q <= replay_waiting[b] ? replay_addr[33 * b +: 33] : direct_addr;
      mask_q <= replay_waiting[b] ? replay_mask[16 * b +: 16] : direct_mask;
      quad_q <= replay_waiting[b] ? replay_quad[4 * b +: 4] : stage3_quad;
    end

    assign issue_addr[33 * b +: 33] = addr_q;
    assign issue_mask[16 * b +: 16] = mask_q;
    assign issue_quad[4 * b +: 4] = quad_q;
  end

  assign replay_count = offer_count;
  assign replay_all = all_accepted;
  assign replay_accepted = accepted;
  assign issue_valid = issue_valid_q;
  assign occupied_next = |issue;

endmodule
