--- a/rtl/coalescer/tex_coalescer.sv
+++ b/rtl/coalescer/tex_coalescer.sv
@@ -34,9 +34,7 @@
 );
 
   logic rst_q;
-  /* verilator lint_off UNUSEDSIGNAL */
   logic clear_q;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic replay_full_q;
   logic idle_q;
 
@@ -144,9 +142,7 @@
   logic                   replay_all;
   logic [15:0]            replay_accepted;
   logic                   replay_occupied;
-  /* verilator lint_off UNUSEDSIGNAL */
   logic                   replay_full;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic                   issue_occupied;
 
   tex_coalescer_scheduler #(
@@ -210,9 +206,9 @@
   );
 
   // status
-  // the replay-full flag and its clear belong to the next stepping. here the
-  // flag register holds 0 and clear_q has no load, so synthesis must be told
-  // to keep both registers for the metal change.
+  // the replay-full flag is sticky, and a full queue in the cycle of a clear
+  // leaves it set. clear_q and replay_full_q keep their A0 names, because the
+  // metal change drives them from spares.
   always_ff @(posedge core_clk) begin
     if (!rst_q) begin
       clear_q <= 1'b0;
@@ -220,7 +216,7 @@
       idle_q <= 1'b1;
     end else begin
       clear_q <= status_clear;
-      replay_full_q <= 1'b0;
+      replay_full_q <= replay_full | (replay_full_q & ~clear_q);
       idle_q <= ~(skid_occupied | compare_occupied | select_occupied | replay_occupied | issue_occupied);
     end
   end
