`timescale 1ns/1ps

module tex_workload_length;

  final begin
    $display("FIGURE workload_ns %.3f", $realtime);
  end

endmodule

// the locked bench prints no time of its own, so a probe bound into it gives the run's length
bind tex_cache_tb tex_workload_length u_workload_length ();
