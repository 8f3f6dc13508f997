Release 1.5.1: report the metal revision of each ID read in the testbench, and expect revision 1 in the four-state reset check

--- a/tb/stowe_csc_tb.sv
+++ b/tb/stowe_csc_tb.sv
@@ -504,6 +504,9 @@
       else if (entry[63:0] !== word)
         fail($sformatf("read response mismatch at exp_resp entry %0d: expected %016h, got %016h",
                        resp_pointer, entry[63:0], word));
+      else if (word[31:16] == 16'h0000 && word[3:2] == 2'd0)
+        $display("cycle %0d: ID %08h, metal revision %0d, %0d hidden units",
+                 edge_count, word[63:32], word[47:40], word[39:32]);
       resp_pointer++;
       resp_matched++;
       responses_since_reset++;
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -16,7 +16,8 @@
   localparam int HIDDEN_UNITS = 6;
   localparam logic [15:0] ID_ADDRESS = 16'h0000;
   localparam logic [63:0] READ_BEAT = {14'd0, 2'd2, 32'd0, ID_ADDRESS};
-  localparam logic [63:0] ID_RESPONSE = {32'h5C5C_0000 + HIDDEN_UNITS, ID_ADDRESS, 14'd0, 2'd1};
+  localparam int METAL_REVISION = 1;
+  localparam logic [63:0] ID_RESPONSE = {32'h5C5C_0000 + 256 * METAL_REVISION + HIDDEN_UNITS, ID_ADDRESS, 14'd0, 2'd1};
 
   logic clk = 1'b0;
   logic rst_n = 1'b0;
