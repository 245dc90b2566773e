module scan_bad (core_clk,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input data_in;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire tie_low;
 wire tie_high;
 wire gated_clk;
 wire a0_qn;
 wire a1_qn;
 wire a1_inv;
 wire a2_qn;
 wire b0_qn;
 wire b1_qn;
 wire b2_qn;
 wire c0_qn;
 wire c1_qn;
 wire c2_qn;
 wire d0_qn;
 wire d1_qn;
 wire d2_qn;
 wire count_qn;
 wire sync_qn;

 TIELOx1_ASAP7_75t_R tie_lo (.L(tie_low));
 TIEHIx1_ASAP7_75t_R tie_hi (.H(tie_high));

 SDFHx1_ASAP7_75t_R \u_good.a_q[0]$_DFF_P_  (.CLK(core_clk),
    .D(data_in),
    .QN(a0_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_good.a_q[1]$_DFF_P_  (.CLK(core_clk),
    .D(a0_qn),
    .QN(a1_qn),
    .SE(scan_en),
    .SI(a0_qn));
 INVx1_ASAP7_75t_SL scan_inverter (.A(a1_qn),
    .Y(a1_inv));
 SDFHx1_ASAP7_75t_R \u_good.a_q[2]$_DFF_P_  (.CLK(core_clk),
    .D(a1_qn),
    .QN(a2_qn),
    .SE(scan_en),
    .SI(a1_inv));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(a2_qn),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R \u_tied.b_q[0]$_DFF_P_  (.CLK(core_clk),
    .D(data_in),
    .QN(b0_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_tied.b_q[1]$_DFF_P_  (.CLK(core_clk),
    .D(tie_high),
    .QN(b1_qn),
    .SE(tie_low),
    .SI(b0_qn));
 SDFHx1_ASAP7_75t_R \u_tied.b_q[2]$_DFF_P_  (.CLK(core_clk),
    .D(b1_qn),
    .QN(b2_qn),
    .SE(scan_en),
    .SI(b1_qn));

 ICGx1_ASAP7_75t_R u_closed_gate (.CLK(core_clk),
    .ENA(tie_low),
    .SE(tie_low),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_gated.c_q[0]$_DFF_P_  (.CLK(gated_clk),
    .D(data_in),
    .QN(c0_qn),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \u_gated.c_q[1]$_DFF_P_  (.CLK(gated_clk),
    .D(c0_qn),
    .QN(c1_qn),
    .SE(scan_en),
    .SI(c0_qn));
 SDFHx1_ASAP7_75t_R \u_gated.c_q[2]$_DFF_P_  (.CLK(gated_clk),
    .D(c1_qn),
    .QN(c2_qn),
    .SE(scan_en),
    .SI(c1_qn));

 SDFHx1_ASAP7_75t_R \u_edges.d_q[0]$_DFF_P_  (.CLK(core_clk),
    .D(data_in),
    .QN(d0_qn),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFLx1_ASAP7_75t_R \u_edges.d_q[1]$_DFF_N_  (.CLK(core_clk),
    .D(d0_qn),
    .QN(d1_qn),
    .SE(scan_en),
    .SI(d0_qn));
 SDFHx1_ASAP7_75t_R \u_edges.d_q[2]$_DFF_P_  (.CLK(core_clk),
    .D(d1_qn),
    .QN(d2_qn),
    .SE(scan_en),
    .SI(d1_qn));

 DFFHQNx1_ASAP7_75t_R \u_extra.count_q$_DFF_P_  (.CLK(core_clk),
    .D(d2_qn),
    .QN(count_qn));
 DFFHQNx1_ASAP7_75t_R \u_sync.stage1_q$_DFF_P_  (.CLK(core_clk),
    .D(data_in),
    .QN(sync_qn));

 assign scan_out[1] = b2_qn;
 assign scan_out[2] = c2_qn;
 assign scan_out[3] = d2_qn;
endmodule
