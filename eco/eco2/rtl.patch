--- a/rtl/blob_match.sv
+++ b/rtl/blob_match.sv
@@ -152,6 +152,8 @@
     logic [8:0]  ap2 [2];
     logic        third_seen [2];
     logic        overflow_mark [2];
+    logic        bridge [2];
+    logic [1:0]  aperture_count [2];
 
     for (genvar b = 0; b < 2; b++) begin : g_bank
         logic        bank_clk;
@@ -162,6 +164,8 @@
         logic [8:0]  ap2_q;
         logic        third_q;
         logic        mark_q;
+        logic        bridge_q;
+        logic [1:0]  count_q;
 
         clk_gate u_bank_gate (
             .clk(clk),
@@ -178,6 +182,8 @@
             ap2_q <= feat_data[113:105];
             third_q <= feat_data[114];
             mark_q <= feat_data[115] | held_mark;
+            bridge_q <= feat_data[116];
+            count_q <= feat_data[118:117];
         end
 
         assign last_row[b] = row_q;
@@ -187,6 +193,8 @@
         assign ap2[b] = ap2_q;
         assign third_seen[b] = third_q;
         assign overflow_mark[b] = mark_q;
+        assign bridge[b] = bridge_q;
+        assign aperture_count[b] = count_q;
     end
 
     // APERTURE MEMORY
@@ -393,7 +401,8 @@
     // RESULT RECORD
     assign rec_data = {
         bank_old ? last_row[1] : last_row[0], offset_y, offset_x, cx,
-        8'd0, ratio, bank_old ? area[1] : area[0], 4'd0,
+        8'd0, ratio, bank_old ? area[1] : area[0], 1'b0,
+        bank_old ? aperture_count[1] : aperture_count[0], bank_old ? bridge[1] : bridge[0],
         bank_old ? overflow_mark[1] : overflow_mark[0], bank_old ? third_seen[1] : third_seen[0],
         bank_old ? ap2[1] : ap2[0], bank_old ? ap1[1] : ap1[0]
     };
--- a/rtl/label_combine.sv
+++ b/rtl/label_combine.sv
@@ -62,6 +62,25 @@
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
@@ -71,8 +90,10 @@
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
