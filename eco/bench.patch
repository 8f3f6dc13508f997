Release 1.5.1: report the metal revision of each ID read in the testbench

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
