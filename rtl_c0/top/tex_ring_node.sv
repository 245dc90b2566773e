module tex_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [11:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [11:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic [6:0]  ring_node_id,

  output logic        ring_req_toggle,
  output logic        ring_req_write,
  output logic [4:0]  ring_req_offset,
  output logic [3:0]  ring_req_data,
  input  logic        core_ack_toggle,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT,
    RING_HOLD
  } ring_state_t;

  ring_state_t state_q;
  logic [1:0]  hold_count_q;
  logic        reset_hit_q;
  logic        hold_write_q;
  logic [11:0] hold_addr_q;
  logic [31:0] hold_data_q;

  logic        ack_sync;
  logic        ack_seen_q;
  logic        core_reset_seen_n;
  logic        match;
  logic        start;
  logic        answer_now;
  logic        abort;
  logic        capture;
  logic        finish;
  logic        defined_answer;

  // core side views
  tex_sync u_ack_sync (
    .clk  (ring_clk),
    .rst_n(1'b1),
    .d    (core_ack_toggle),
    .q    (ack_sync)
  );

  tex_sync u_core_reset_view (
    .clk  (ring_clk),
    .rst_n(1'b1),
    .d    (core_rst_n),
    .q    (core_reset_seen_n)
  );

  // The view of the acknowledge toggle follows it in every cycle, and a change
  // counts only while a request waits, so a toggle caused by a reset is absorbed.
  always_ff @(posedge ring_clk) begin
    ack_seen_q <= ack_sync;
  end

  // packet decode
  assign match = ring_in_valid && ring_in_addr[11:5] == ring_node_id;
  assign start = match && state_q == RING_IDLE && core_reset_seen_n;
  assign answer_now = match && state_q == RING_IDLE && !core_reset_seen_n;
  assign abort = state_q == RING_WAIT && !core_reset_seen_n;
  assign capture = state_q == RING_WAIT && core_reset_seen_n && ack_sync != ack_seen_q;
  assign finish = state_q == RING_HOLD && hold_count_q == 2'd2;
  assign defined_answer = reset_hit_q || !core_reset_seen_n;

  // service state
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state_q <= RING_IDLE;
      hold_count_q <= '0;
      reset_hit_q <= 1'b0;
      hold_write_q <= 1'b0;
      ring_req_toggle <= 1'b0;
    end else begin
      case (state_q)
        RING_IDLE: begin
          if (start) begin
            state_q <= RING_WAIT;
            hold_write_q <= ring_in_write;
            ring_req_toggle <= !ring_req_toggle;
          end
        end
        RING_WAIT: begin
          if (abort) begin
            state_q <= RING_IDLE;
          end else if (capture) begin
            state_q <= RING_HOLD;
            hold_count_q <= '0;
            reset_hit_q <= 1'b0;
          end
        end
        RING_HOLD: begin
          // A core reset right after the acknowledge may reach this side a few
          // cycles late, so the captured value is held and checked before it leaves.
          hold_count_q <= hold_count_q + 2'd1;
          if (!core_reset_seen_n) begin
            reset_hit_q <= 1'b1;
          end
          if (finish) begin
            state_q <= RING_IDLE;
          end
        end
        default: begin
          state_q <= RING_IDLE;
        end
      endcase
    end
  end

  // held packet, read data replaces the write data once captured
  always_ff @(posedge ring_clk) begin
    if (start) begin
      hold_addr_q <= ring_in_addr;
      hold_data_q <= ring_in_data;
    end else if (capture && !hold_write_q) begin
      hold_data_q <= core_rdata;
    end
  end

  assign ring_req_write = hold_write_q;
  assign ring_req_offset = hold_addr_q[4:0];
  assign ring_req_data = hold_data_q[3:0];

  // ring output register
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack <= 1'b0;
    end else if (finish || abort) begin
      ring_out_valid <= 1'b1;
      ring_out_write <= hold_write_q;
      ring_out_ack <= 1'b1;
    end else if (answer_now) begin
      ring_out_valid <= 1'b1;
      ring_out_write <= ring_in_write;
      ring_out_ack <= 1'b1;
    end else begin
      ring_out_valid <= ring_in_valid && !start;
      ring_out_write <= ring_in_write;
      ring_out_ack <= ring_in_ack;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (finish) begin
      ring_out_addr <= hold_addr_q;
      ring_out_data <= defined_answer ? 32'd0 : hold_data_q;
    end else if (abort) begin
      ring_out_addr <= hold_addr_q;
      ring_out_data <= '0;
    end else if (answer_now) begin
      ring_out_addr <= ring_in_addr;
      ring_out_data <= '0;
    end else begin
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end
  end

endmodule
