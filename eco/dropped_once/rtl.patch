--- a/rtl/merger_fiber_copy.v
+++ b/rtl/merger_fiber_copy.v
@@ -272,8 +272,12 @@
         end
     end
 
+    // A copy is counted once: a header drop that is late goes to COUNT_FIBER_LATE alone, and every other header
+    // drop or cut to COUNT_DROPPED (interface, Register map, release 2.1 on). A late copy's later words are not
+    // taken, so nothing else counts it. A header drop and a cut are never in one cycle here, since one needs a start
+    // word and the other a word that is not; drops of other engines in the same cycle add up in the merger.
     assign received = s3_valid & s3_end & ~s3_error & (s3_start | packet_open);
-    assign dropped = header_drop | continue_cut;
     assign late = header_drop & s3_granted & op_done & op_duplicate;
+    assign dropped = (header_drop & ~late) | continue_cut;
 
 endmodule
