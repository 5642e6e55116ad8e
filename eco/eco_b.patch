--- a/rtl/wbh_race_tracker.sv
+++ b/rtl/wbh_race_tracker.sv
@@ -36,9 +36,9 @@
         return one;
     endfunction
 
-    // Snoop types that squash, indexed by snp_type. ECO B sets bit 1
-    // (read-for-ownership) as well.
-    localparam logic [3:0] SQUASH_TYPES = 4'b0100;
+    // Snoop types that squash, indexed by snp_type: read-for-ownership and
+    // invalidate (ECO B).
+    localparam logic [3:0] SQUASH_TYPES = 4'b0110;
 
     logic [63:0] live;
     logic [63:0] squash;
--- a/model/wbh_model_pkg.sv
+++ b/model/wbh_model_pkg.sv
@@ -1,8 +1,8 @@
 package wbh_model_pkg;
 
-  // constants of the revision after ECO A
+  // constants of the revision after ECO A and ECO B
   localparam int PROBE_CREDIT_THRESHOLD = 12;
-  localparam bit RFO_SQUASHES = 1'b0;
+  localparam bit RFO_SQUASHES = 1'b1;
 
   localparam int BANKS = 32;
   localparam int WORDS = 256;
