--- a/tb/wfsa_model.sv
+++ b/tb/wfsa_model.sv
@@ -74,7 +74,7 @@
       1: return 4;
       2: return (k == 1) ? 5 : 3;
       3: return (k == 1) ? 6 : (k == 2) ? 4 : 2;
-      default: return (k == 1) ? 6 : (k == 2) ? 5 : (k == 3) ? 3 : 2;
+      default: return (k == 1) ? 7 : (k == 2) ? 5 : (k == 3) ? 3 : 1;
     endcase
   endfunction
 
