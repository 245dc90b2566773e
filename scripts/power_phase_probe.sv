`timescale 1ps/1ps
module power_phase_probe (
  input bit started,
  input bit measure_on,
  input bit exact_on
);

  string dump_file;
  bit    warmup_seen = 0;
  bit    hits_seen = 0;
  bit    tail_seen = 0;
  bit    rest_seen = 0;

  // the three levels' own nets, one scope deep, so no cell model's inside is written
  initial begin
    if (!$value$plusargs("power_vcd=%s", dump_file)) dump_file = "workload.vcd";
    $dumpfile(dump_file);
    $dumpvars(1, tex_cache_tb.dut);
    $dumpvars(1, tex_cache_tb.dut.u_bank0);
    $dumpvars(1, tex_cache_tb.dut.u_coalescer);
  end

  // phase marks
  always @(posedge started) begin
    if (!warmup_seen) $display("PHASE warmup %0d", $time);
    warmup_seen = 1;
  end

  always @(posedge measure_on) begin
    if (!hits_seen) $display("PHASE hits %0d", $time);
    hits_seen = 1;
  end

  always @(negedge measure_on) begin
    if (hits_seen && !tail_seen) $display("PHASE tail %0d", $time);
    tail_seen = 1;
  end

  always @(negedge exact_on) begin
    if (tail_seen && !rest_seen) $display("PHASE rest %0d", $time);
    rest_seen = 1;
  end

  final $display("PHASE end %0d", $time);

endmodule

bind tex_cache_tb power_phase_probe power_phase_probe (
  .started   (started),
  .measure_on(measure_on),
  .exact_on  (exact_on)
);
