Release 1.5.1: report the metal revision of each ID read in the testbench, expect revision 1 in the four-state reset check, and reset through the test-mode bypass with scan_clk stopped (command 22)

--- a/tb/stowe_csc_tb.sv
+++ b/tb/stowe_csc_tb.sv
@@ -34,6 +34,7 @@
   localparam logic [7:0] COMMAND_TILE_READY = 8'h11;
   localparam logic [7:0] COMMAND_RESET = 8'h20;
   localparam logic [7:0] COMMAND_TEST_RESET = 8'h21;
+  localparam logic [7:0] COMMAND_TEST_RESET_STOPPED = 8'h22;
   localparam logic [7:0] COMMAND_WAIT = 8'h30;
   localparam logic [7:0] COMMAND_DRAIN = 8'h31;
   localparam logic [7:0] COMMAND_MARK = 8'h32;
@@ -131,6 +132,7 @@
   logic [1:0] reset_wait_kind;
   int test_start_edge;
   int test_pulse;
+  bit test_clock_stopped;
   bit test_finished;
   event test_start;
 
@@ -339,7 +341,7 @@
         COMMAND_BEAT: estimate += larger(int'(entry[119:96]), 2) + 12;
         COMMAND_BEAT_AT: estimate = larger(estimate, int'(entry[119:96])) + 12;
         COMMAND_RESET: estimate += int'(entry[119:96]) + int'(entry[71:64]) + 12;
-        COMMAND_TEST_RESET: estimate += int'(entry[119:96]) + 400;
+        COMMAND_TEST_RESET, COMMAND_TEST_RESET_STOPPED: estimate += int'(entry[119:96]) + 400;
         COMMAND_WAIT: estimate += int'(entry[119:96]);
         COMMAND_DRAIN: estimate += 20_000;
         default: estimate += 1;
@@ -364,7 +366,8 @@
     for (int i = 0; i < stim_length && stream_regular; i++) begin
       entry = stim[i];
       word = entry[63:0];
-      if (entry[127:120] == COMMAND_RESET || entry[127:120] == COMMAND_TEST_RESET) begin
+      if (entry[127:120] == COMMAND_RESET || entry[127:120] == COMMAND_TEST_RESET
+          || entry[127:120] == COMMAND_TEST_RESET_STOPPED) begin
         line_open = 1'b0;
         strip_open = 1'b0;
       end else if (entry[127:120] == COMMAND_BEAT || entry[127:120] == COMMAND_BEAT_AT) begin
@@ -504,6 +507,9 @@
       else if (entry[63:0] !== word)
         fail($sformatf("read response mismatch at exp_resp entry %0d: expected %016h, got %016h",
                        resp_pointer, entry[63:0], word));
+      else if (word[31:16] == 16'h0000 && word[3:2] == 2'd0)
+        $display("cycle %0d: ID %08h, metal revision %0d, %0d hidden units",
+                 edge_count, word[63:32], word[47:40], word[39:32]);
       resp_pointer++;
       resp_matched++;
       responses_since_reset++;
@@ -690,7 +696,9 @@
   // bypass hands rst_n to the block without the synchronizer. The same beat
   // then waits through the release, and must be taken as many edges after
   // it as after a functional reset, counted from the edge at which the
-  // block leaves reset.
+  // block leaves reset. In the stopped-clock form scan_clk stays low from
+  // the fall of rst_n to its rise, so no register can reach its reset
+  // value on an edge.
   task automatic test_section();
     int edges;
     $display("cycle %0d: test mode, scan_clk at %0.1f ns", edge_count, SCAN_PERIOD_NS);
@@ -719,7 +727,12 @@
     skip_to_reset_entries();
     if (failed) return;
     for (int cycle = 0; cycle < test_pulse; cycle++) begin
-      scan_cycle(cycle == 0 ? SCAN_HALF_NS - SCAN_CHECK_NS : SCAN_HALF_NS);
+      // With the clock stopped, scan_clk stays low for the whole period, so
+      // rst_n alone must reset the block
+      if (test_clock_stopped)
+        #(cycle == 0 ? SCAN_PERIOD_NS - SCAN_CHECK_NS : SCAN_PERIOD_NS);
+      else
+        scan_cycle(cycle == 0 ? SCAN_HALF_NS - SCAN_CHECK_NS : SCAN_HALF_NS);
       if (!outputs_low()) begin
         fail($sformatf("handshake output active in a test-mode reset: pix_ready %b, cls_valid %b, tile_valid %b",
                        pix_ready, cls_valid, tile_valid));
@@ -857,11 +870,23 @@
               test_pulse = int'(command[71:64]);
               beat_word = command[63:0];
               beat_pixel = NO_PIXEL;
+              test_clock_stopped = 1'b0;
               if (test_pulse < 1)
                 fail($sformatf("command %0d holds the test-mode reset for no scan_clk cycle", command_index));
               else
                 engine = STATE_TEST_WAIT;
             end
+            COMMAND_TEST_RESET_STOPPED: begin
+              test_start_edge = larger(next_edge, last_accept_edge + int'(command[119:96]));
+              test_pulse = int'(command[71:64]);
+              beat_word = command[63:0];
+              beat_pixel = NO_PIXEL;
+              test_clock_stopped = 1'b1;
+              if (test_pulse < 1)
+                fail($sformatf("command %0d holds the stopped-clock test-mode reset for no scan_clk period", command_index));
+              else
+                engine = STATE_TEST_WAIT;
+            end
             COMMAND_WAIT: begin
               wait_until = edge_count + int'(command[119:96]);
               engine = STATE_WAIT;
@@ -1144,6 +1169,7 @@
     reset_wait_kind = 2'd0;
     test_start_edge = 0;
     test_pulse = 0;
+    test_clock_stopped = 1'b0;
     test_finished = 1'b0;
     engine = STATE_RESET;
     command_index = 0;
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
