Release 1.5.1: DROP_DISABLE in DROP_THRESHOLD bit 8, metal revision 1

diff -ru a/rtl/back_end.sv b/rtl/back_end.sv
--- a/rtl/back_end.sv
+++ b/rtl/back_end.sv
@@ -110,7 +110,7 @@
     .scan_en        (scan_en),
     .cfg_we         (cfg_we),
     .cfg_addr       (cfg_addr),
-    .cfg_wdata      (cfg_wdata[7:0]),
+    .cfg_wdata      (cfg_wdata[8:0]),
     .tile_rdata     (tile_rdata),
     .tile_rhit      (tile_rhit),
     .strip_start    (strip_start),
diff -ru a/rtl/stowe_csc.sv b/rtl/stowe_csc.sv
--- a/rtl/stowe_csc.sv
+++ b/rtl/stowe_csc.sv
@@ -143,7 +143,7 @@
 
   // Metal revision, read in ID
   metal_revision #(
-    .REVISION (8'h00)
+    .REVISION (8'h01)
   ) u_revision (
     .revision (metal_revision)
   );
diff -ru a/rtl/tile_stats.sv b/rtl/tile_stats.sv
--- a/rtl/tile_stats.sv
+++ b/rtl/tile_stats.sv
@@ -7,7 +7,7 @@
   input  logic        scan_en,
   input  logic        cfg_we,
   input  logic [15:0] cfg_addr,
-  input  logic [7:0]  cfg_wdata,
+  input  logic [8:0]  cfg_wdata,
   output logic [31:0] tile_rdata,
   output logic        tile_rhit,
   input  logic        strip_start,
@@ -40,7 +40,9 @@
   logic        gclk_records_ahead;
 
   logic [7:0]  drop_threshold;
+  logic        drop_disable;
   logic [7:0]  threshold_active;
+  logic        disable_active;
 
   logic [13:0] row;
   logic [4:0]  tile;
@@ -90,8 +92,10 @@
   always_ff @(posedge gclk_threshold or negedge rst_n) begin
     if (!rst_n) begin
       drop_threshold <= 8'h80;
+      drop_disable   <= 1'b0;
     end else begin
-      drop_threshold <= cfg_wdata;
+      drop_threshold <= cfg_wdata[7:0];
+      drop_disable   <= cfg_wdata[8];
     end
   end
 
@@ -106,13 +110,15 @@
   always_ff @(posedge gclk_threshold_active or negedge rst_n) begin
     if (!rst_n) begin
       threshold_active <= 8'h80;
+      disable_active   <= 1'b0;
     end else begin
       threshold_active <= drop_threshold;
+      disable_active   <= drop_disable;
     end
   end
 
   assign tile_rhit  = cfg_addr == 16'h0007;
-  assign tile_rdata = tile_rhit ? {24'd0, drop_threshold} : 32'd0;
+  assign tile_rdata = tile_rhit ? {23'd0, drop_disable, drop_threshold} : 32'd0;
 
   // Count rows of the strip
   clock_gate u_gate_row (
@@ -297,7 +303,7 @@
   end
 
   // Compare and queue the record
-  assign drop = {product_cloud, 8'd0} > product;
+  assign drop = {product_cloud, 8'd0} > product && !disable_active;
 
   sync_fifo #(
     .WIDTH (41),
