--- a/rtl/bank/tex_bank_tag_loop.sv
+++ b/rtl/bank/tex_bank_tag_loop.sv
@@ -158,10 +158,9 @@
   logic allocate_line;
   logic [3:0] lookup_select;
 
-  // A0 stalls on a full fill table whatever the lookup. The A1 metal change
-  // gates this term with tag_hit and sector_valid, and all three nets are kept
-  // by name for it.
-  assign stall_fill_full = fill_table_full;
+  // A1 lets a head that hits a valid sector pass a full fill table. All three
+  // nets are kept by name, because the change is made in metal from spares.
+  assign stall_fill_full = fill_table_full & ~(tag_hit & sector_valid);
 
   assign lookup_ready = head_valid & ~fifo_full & (tag_hit | victim_available);
   assign pop = lookup_ready & ~stall_fill_full;
