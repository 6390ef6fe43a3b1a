--- a/tb/nst_ref_pkg.sv
+++ b/tb/nst_ref_pkg.sv
@@ -87,7 +87,7 @@
   localparam logic [31:0] SLICE_STATUS_IDLE = {3'd0, 1'b0, 1'b0, 1'b0, 9'd256, 9'd256, 8'd0};
 
   // slice revision, +revision=A or +revision=B
-  localparam string REVISION_DEFAULT = "A";
+  localparam string REVISION_DEFAULT = "B";
 
   function automatic bit slice_revision_b();
     string name;
