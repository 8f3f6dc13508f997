`timescale 1ns / 1ps

// Four-state reset testbench

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real CLK_HIGH_NS = 4.347;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_ENTRY_EDGE = 4;
  localparam int CHECK_CYCLES = 200;
  localparam int QUIET_CYCLES = 32;
  localparam int ACCEPT_LIMIT = 64;
  localparam int RESPONSE_LIMIT = 64;
  localparam int PROGRESS_INTERVAL = 50;
  localparam int HIDDEN_UNITS = 6;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [63:0] READ_BEAT = {14'd0, 2'd2, 32'd0, ID_ADDRESS};
  localparam logic [63:0] ID_RESPONSE = {32'h5C5C_0000 + HIDDEN_UNITS, ID_ADDRESS, 14'd0, 2'd1};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [63:0] pix_data = '0;
  logic cls_valid;
  logic cls_ready = 1'b1;
  logic [31:0] cls_data;
  logic tile_valid;
  logic tile_ready = 1'b1;
  logic [63:0] tile_data;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  stowe_csc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .cls_valid(cls_valid),
    .cls_ready(cls_ready),
    .cls_data(cls_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always begin
    #(CLK_PERIOD_NS - CLK_HIGH_NS) clk = 1'b1;
    #(CLK_HIGH_NS) clk = 1'b0;
  end

  int edges = 0;
  int release_edge = -1;
  int unknown_cycles = 0;
  int ready_edge = -1;
  int accept_edge = -1;
  int response_edge = -1;
  bit failed = 1'b0;

  always @(posedge clk)
    edges++;

  // Stop a run that hangs
  initial begin
    #((RESET_CYCLES + CHECK_CYCLES + 100) * CLK_PERIOD_NS);
    $display("RESET X FAIL");
    $fatal(1, "four-state reset check timed out");
  end

  // Check the control outputs in every cycle
  // Outputs are read on the falling edge, half a period after the edge
  // that changed them, so zero-delay gates have settled.
  always @(negedge clk) begin
    if (edges >= RESET_ENTRY_EDGE && (release_edge < 0 || edges <= release_edge + CHECK_CYCLES)) begin
      if ($isunknown({pix_ready, cls_valid, tile_valid})) begin
        if (unknown_cycles < 8)
          $display("reset_x: FAIL edge %0d pix_ready %b cls_valid %b tile_valid %b",
                   edges, pix_ready, cls_valid, tile_valid);
        unknown_cycles++;
      end
      if (release_edge >= 0 && ready_edge < 0 && pix_ready === 1'b1)
        ready_edge = edges;
      if (release_edge >= 0 && edges > release_edge && (edges - release_edge) % PROGRESS_INTERVAL == 0)
        $display("reset_x: %0d cycles after release, %0d cycles with an unknown output",
                 edges - release_edge, unknown_cycles);
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("reset_x: clk %0.3f ns, rst_n low for %0d cycles, flip-flops start unknown",
             CLK_PERIOD_NS, RESET_CYCLES);

    // See that the block starts unknown
    // Until the synchronizer has seen rst_n low, the output flip-flops load
    // unknown state, so three known outputs here mean that the simulator
    // initialized them.
    wait (edges == 1);
    @(negedge clk);
    $display("reset_x: before reset at edge 1: pix_ready %b cls_valid %b tile_valid %b",
             pix_ready, cls_valid, tile_valid);
    if (!$isunknown({pix_ready, cls_valid, tile_valid})) begin
      $display("reset_x: FAIL the outputs are known before reset, so the flip-flops did not start unknown");
      failed = 1'b1;
    end

    // Hold reset, then release it
    wait (edges == RESET_ENTRY_EDGE);
    @(negedge clk);
    $display("reset_x: block in reset at edge %0d: pix_ready %b cls_valid %b tile_valid %b",
             edges, pix_ready, cls_valid, tile_valid);
    wait (edges == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edges;
    $display("reset_x: rst_n released after edge %0d at %0t", edges, $realtime);

    // Leave the block idle while the read-ahead fills
    repeat (QUIET_CYCLES)
      @(negedge clk);
    if (ready_edge >= 0)
      $display("reset_x: pix_ready rose %0d cycles after release with no beat presented",
               ready_edge - release_edge);
    else
      $display("reset_x: pix_ready still low %0d cycles after release with no beat presented",
               QUIET_CYCLES);

    // Present one configuration read of ID
    $display("reset_x: presenting a read of ID at edge %0d", edges);
    pix_data = READ_BEAT;
    pix_valid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < ACCEPT_LIMIT && accept_edge < 0; wait_cycles++) begin
      if (pix_ready === 1'b1)
        accept_edge = edges + 1;
      @(negedge clk);
    end
    pix_valid = 1'b0;
    pix_data = '0;
    if (accept_edge < 0) begin
      $display("reset_x: FAIL read beat not accepted in %0d cycles", ACCEPT_LIMIT);
      failed = 1'b1;
    end else begin
      $display("reset_x: read beat accepted at edge %0d, %0d cycles after release",
               accept_edge, accept_edge - release_edge);

      // Wait for the read response
      for (int wait_cycles = 0; wait_cycles < RESPONSE_LIMIT && response_edge < 0; wait_cycles++) begin
        if (tile_valid === 1'b1) begin
          response_edge = edges;
          $display("reset_x: response at edge %0d: tile_valid %b tile_data %h",
                   edges, tile_valid, tile_data);
          if ($isunknown(tile_data)) begin
            $display("reset_x: FAIL response data has unknown bits");
            failed = 1'b1;
          end else if (tile_data !== ID_RESPONSE) begin
            $display("reset_x: FAIL response %h, %h expected", tile_data, ID_RESPONSE);
            failed = 1'b1;
          end
        end
        @(negedge clk);
      end
      if (response_edge < 0) begin
        $display("reset_x: FAIL no response in %0d cycles", RESPONSE_LIMIT);
        failed = 1'b1;
      end
    end

    // Run out the checked cycles
    wait (edges > release_edge + CHECK_CYCLES);
    @(negedge clk);
    if (unknown_cycles != 0) begin
      $display("reset_x: FAIL %0d cycles with an unknown control output", unknown_cycles);
      failed = 1'b1;
    end
    if (ready_edge < 0) begin
      $display("reset_x: FAIL pix_ready never rose");
      failed = 1'b1;
    end
    $display("reset_x: checked edges %0d to %0d, %0d cycles with an unknown output",
             RESET_ENTRY_EDGE, release_edge + CHECK_CYCLES, unknown_cycles);
    if (failed) begin
      $display("RESET X FAIL");
      $error("four-state reset check failed");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
