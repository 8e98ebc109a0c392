diff --git a/rtl/blob_match.sv b/rtl/blob_match.sv
index 12ca63c..fc19a3a 100644
--- a/rtl/blob_match.sv
+++ b/rtl/blob_match.sv
@@ -83,6 +83,8 @@ module blob_match (
     logic [8:0]  ap2;
     logic        third_seen;
     logic        overflow_mark;
+    logic        bridge;
+    logic [1:0]  aperture_count;
 
     clk_gate u_feature_gate (
         .clk(clk),
@@ -101,6 +103,8 @@ module blob_match (
         ap2 <= feat_data[113:105];
         third_seen <= feat_data[114];
         overflow_mark <= feat_data[115] | close_mark;
+        bridge <= feat_data[116];
+        aperture_count <= feat_data[118:117];
     end
 
     // LABEL RELEASE
@@ -301,7 +305,7 @@ module blob_match (
 
     assign rec_data = {
         last_row, offset_y, offset_x, cx,
-        8'd0, ratio, area, 4'd0, overflow_mark, third_seen, ap2, ap1
+        8'd0, ratio, area, 1'b0, aperture_count, bridge, overflow_mark, third_seen, ap2, ap1
     };
 
 endmodule
diff --git a/rtl/label_combine.sv b/rtl/label_combine.sv
index 000b722..c3d9ea1 100644
--- a/rtl/label_combine.sv
+++ b/rtl/label_combine.sv
@@ -62,6 +62,25 @@ module label_combine (
         end
     end
 
+    // APERTURE COUNT, HOLDING AT 3
+    // The count is formed again from the merged aperture list, because two blobs can share apertures.
+    logic       third;
+    logic [1:0] touched;
+
+    assign third = a[114] | b[114] | beyond;
+
+    always_comb begin
+        if (third) begin
+            touched = 2'd3;
+        end else if (!second[9]) begin
+            touched = 2'd2;
+        end else if (!first[9]) begin
+            touched = 2'd1;
+        end else begin
+            touched = 2'd0;
+        end
+    end
+
     // RECORD
     always_comb begin
         sum = '0;
@@ -71,8 +90,10 @@ module label_combine (
         sum[95:64]   = a[95:64] + b[95:64];
         sum[104:96]  = first[9] ? 9'd0 : first[8:0];
         sum[113:105] = second[9] ? 9'd0 : second[8:0];
-        sum[114]     = a[114] | b[114] | beyond;
+        sum[114]     = third;
         sum[115]     = a[115] | b[115] | area_held;
+        sum[116]     = ~second[9];
+        sum[118:117] = touched;
     end
 
 endmodule
