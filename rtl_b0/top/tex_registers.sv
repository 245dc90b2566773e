module tex_registers (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic        ring_req_toggle,
  input  logic        ring_req_write,
  input  logic [4:0]  ring_req_offset,
  // bit 2 of STATUS is read only, so that write bit has no register behind it
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  ring_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        core_ack_toggle,
  output logic [31:0] core_rdata,

  input  logic        quad_retire,
  input  logic [3:0]  bank_hit,
  input  logic [3:0]  bank_miss,
  input  logic [3:0]  bank_fill_unexpected,
  input  logic        l2_fill_unexpected,
  input  logic        credit_overflow,
  input  logic        replay_full,

  input  logic        coalescer_idle,
  input  logic        record_empty,
  input  logic [3:0]  bank_idle,
  input  logic        l2_idle,
  output logic        block,
  output logic        invalidate,
  output logic        status_clear
);

  typedef enum logic [1:0] {
    INV_IDLE,
    INV_DRAIN,
    INV_CLEAR
  } inv_state_t;

  logic        req_sync;
  logic        ring_active;
  logic        req_seen_q;
  logic        access;
  logic        write_control;
  logic        write_status;
  logic [31:0] read_value;

  logic [3:0]  hit_q;
  logic [3:0]  miss_q;
  logic [3:0]  unexpected_q;
  logic [3:0]  bank_idle_q;
  logic [2:0]  hit_count;
  logic [2:0]  miss_count;
  logic [31:0] quads_q;
  logic [31:0] hits_q;
  logic [31:0] misses_q;
  logic        fill_unexpected_q;
  logic        credit_overflow_q;

  inv_state_t  inv_state_q;
  logic [2:0]  inv_wait_q;
  logic        busy;
  logic        all_idle;

  // ring request crossing
  tex_sync u_req_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (ring_req_toggle),
    .q    (req_sync)
  );

  tex_sync u_ring_reset_view (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (ring_rst_n),
    .q    (ring_active)
  );

  // The view of the request toggle follows it in every cycle, so a toggle that
  // changes during either reset is absorbed and never starts an access.
  always_ff @(posedge core_clk) begin
    req_seen_q <= req_sync;
  end

  assign access = rst_n && ring_active && req_sync != req_seen_q;
  assign write_control = access && ring_req_write && ring_req_offset == 5'd0;
  assign write_status = access && ring_req_write && ring_req_offset == 5'd1;

  always_comb begin
    case (ring_req_offset)
      5'd0: read_value = {31'd0, busy};
      5'd1: read_value = {28'd0, replay_full, busy, credit_overflow_q, fill_unexpected_q};
      5'd2: read_value = quads_q;
      5'd3: read_value = hits_q;
      5'd4: read_value = misses_q;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_ack_toggle <= 1'b0;
    end else if (access) begin
      core_ack_toggle <= !core_ack_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      core_rdata <= read_value;
    end
  end

  // event counters and sticky status
  assign hit_count = 3'(hit_q[0]) + 3'(hit_q[1]) + 3'(hit_q[2]) + 3'(hit_q[3]);
  assign miss_count = 3'(miss_q[0]) + 3'(miss_q[1]) + 3'(miss_q[2]) + 3'(miss_q[3]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hit_q <= '0;
      miss_q <= '0;
      unexpected_q <= '0;
      bank_idle_q <= '0;
      quads_q <= '0;
      hits_q <= '0;
      misses_q <= '0;
      fill_unexpected_q <= 1'b0;
      credit_overflow_q <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      hit_q <= bank_hit;
      miss_q <= bank_miss;
      unexpected_q <= bank_fill_unexpected;
      bank_idle_q <= bank_idle;
      quads_q <= quads_q + 32'(quad_retire);
      hits_q <= hits_q + 32'(hit_count);
      misses_q <= misses_q + 32'(miss_count);
      fill_unexpected_q <= (fill_unexpected_q && !(write_status && ring_req_data[0])) || unexpected_q != 4'd0
                           || l2_fill_unexpected;
      credit_overflow_q <= (credit_overflow_q && !(write_status && ring_req_data[1])) || credit_overflow;
      status_clear <= write_status && ring_req_data[3];
    end
  end

  // invalidation: block, drain, invalidate, resume
  assign busy = inv_state_q != INV_IDLE;
  assign all_idle = coalescer_idle && record_empty && bank_idle_q == 4'hf && l2_idle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      inv_state_q <= INV_IDLE;
      inv_wait_q <= '0;
      block <= 1'b0;
      invalidate <= 1'b0;
    end else begin
      invalidate <= 1'b0;
      case (inv_state_q)
        INV_IDLE: begin
          if (write_control && ring_req_data[0]) begin
            inv_state_q <= INV_DRAIN;
            inv_wait_q <= 3'd7;
            block <= 1'b1;
          end
        end
        INV_DRAIN: begin
          // The idle flags lag the request port by up to four cycles after block
          // rises, so they are only trusted once the wait has run out.
          if (inv_wait_q != 3'd0) begin
            inv_wait_q <= inv_wait_q - 3'd1;
          end else if (all_idle) begin
            inv_state_q <= INV_CLEAR;
            inv_wait_q <= 3'd1;
            invalidate <= 1'b1;
          end
        end
        INV_CLEAR: begin
          if (inv_wait_q != 3'd0) begin
            inv_wait_q <= inv_wait_q - 3'd1;
          end else begin
            inv_state_q <= INV_IDLE;
            block <= 1'b0;
          end
        end
        default: begin
          inv_state_q <= INV_IDLE;
          block <= 1'b0;
        end
      endcase
    end
  end

endmodule
