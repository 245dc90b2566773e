module tex_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // The array takes its clock only in cycles that access it, because the memory's view
  // charges every clock edge whether or not ce is high. The enable is ce itself: the way of
  // a read is known only from the tag compare of the cycle before.
  logic ram_clk;

  tex_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(scan_en),
    .gated_clk  (ram_clk)
  );

  fakeram7_256x256 u_ram (
    .clk    (ram_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

`ifndef SYNTHESIS
  // the array sees exactly one edge in each cycle with ce high, and none in any other
  logic ram_clocked = 1'b0;
  logic clock_expected = 1'b0;

  always @(posedge ram_clk) begin
    ram_clocked = 1'b1;
  end

  always @(posedge clk) begin
    clock_expected = ce | scan_en;
  end

  always @(negedge clk) begin
    if (!$isunknown(clock_expected)) begin
      assert (ram_clocked === clock_expected)
        else $error("sram clock gate: %0s edge in a cycle that expects %0s", ram_clocked ? "an" : "no", clock_expected ? "one" : "none");
    end
    ram_clocked = 1'b0;
  end
`endif

endmodule
