--- a/rtl/wfsa_tile_select.sv
+++ b/rtl/wfsa_tile_select.sv
@@ -73,10 +73,10 @@
       {3'd3, 2'd0}: band_weight = 3'd6;
       {3'd3, 2'd1}: band_weight = 3'd4;
       {3'd3, 2'd2}: band_weight = 3'd2;
-      {3'd4, 2'd0}: band_weight = 3'd6;
+      {3'd4, 2'd0}: band_weight = 3'd7;
       {3'd4, 2'd1}: band_weight = 3'd5;
       {3'd4, 2'd2}: band_weight = 3'd3;
-      {3'd4, 2'd3}: band_weight = 3'd2;
+      {3'd4, 2'd3}: band_weight = 3'd1;
       default:      band_weight = 3'd0;
     endcase
   endfunction
