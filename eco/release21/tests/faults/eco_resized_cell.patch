deliberate test bug: the finishing session of the metal-only change resizes one spare buffer,
which frozen must catch.

--- a/flow/eco_spare_finish.tcl	2026-12-24 04:06:24.456484552 +0000
+++ b/flow/eco_spare_finish.tcl	2026-12-24 04:06:24.584682664 +0000
@@ -48,5 +48,6 @@
         }
     }
 }
+[$block findInst spare_g00_buf_4_0] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
 save_stage $stage
 write_verilog $results/$stage.v
