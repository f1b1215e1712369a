--- a/rtl/ndec_has.sv
+++ b/rtl/ndec_has.sv
@@ -144,12 +144,14 @@
   // SLOT MASK
   // Frees wait while the engine runs and are applied in the first cycle with
   // gf_busy low, which is the cycle after the run's message is complete.
+  // A free takes only the slots that hold a page when its strobe arrives, so
+  // a page stored during a run or in the strobe's cycle is never freed by it.
   logic [31:0] free_held;
   logic [31:0] free_now;
   logic [31:0] free_apply;
   logic [31:0] commit_bit;
 
-  assign free_now   = free_strobe ? free_mask : 32'd0;
+  assign free_now   = free_strobe ? free_mask & used_mask : 32'd0;
   assign free_apply = gf_busy ? 32'd0 : free_held | free_now;
   assign commit_bit = commit ? 32'd1 << store_slot : 32'd0;
 
@@ -158,7 +160,7 @@
       used_mask <= '0;
       free_held <= '0;
     end else begin
-      used_mask <= (used_mask | commit_bit) & ~free_apply;
+      used_mask <= (used_mask & ~free_apply) | commit_bit;
       free_held <= gf_busy ? free_held | free_now : 32'd0;
     end
   end
