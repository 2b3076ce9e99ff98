--- a/rtl/rxe_scoreboard.v
+++ b/rtl/rxe_scoreboard.v
@@ -92,7 +92,6 @@
   reg       b1_error;
 
   wire b_accept = axi_bvalid & axi_bready;
-  wire bresp_low_unused = axi_bresp[0];
   wire b1_clock;
 
   rxe_clock_gate u_b1_gate (
@@ -108,7 +107,8 @@
     else
       b1_valid <= b_accept;
     b1_id <= axi_bid;
-    b1_error <= axi_bresp[1];
+    // the block issues no exclusive access, so EXOKAY is an error like SLVERR and DECERR
+    b1_error <= axi_bresp[1] | axi_bresp[0];
   end
 
   // notice queue
