`timescale 1ns / 1ps

// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD_NS = 50.0;
  localparam int PROGRESS_INTERVAL = 500;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [63:0] pix_data = '0;
  logic cls_valid;
  logic cls_ready = 1'b0;
  logic [31:0] cls_data;
  logic tile_valid;
  logic tile_ready = 1'b0;
  logic [63:0] tile_data;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  int expected [CHAINS];
  int measured [CHAINS];
  logic [CHAINS-1:0] rest;
  int mismatches [CHAINS];
  int longest;
  int shifts;
  bit failed = 1'b0;

  // Bit k of the pattern on chain i
  function automatic logic pattern_bit(int chain, int k);
    logic [3:0] pattern = 4'b1100;
    return pattern[(k + chain) % 4];
  endfunction

  // Shift once
  // scan_in changes and scan_out is read on the falling edge, half a period
  // from the rising edge that shifts, so zero-delay gates cannot race it.
  task automatic shift(input logic [CHAINS-1:0] value);
    scan_in = value;
    @(negedge scan_clk);
    shifts++;
    if (shifts % PROGRESS_INTERVAL == 0)
      $display("scan_shift: %0d shifts at %0t", shifts, $time);
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // Read the expected lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), expected[chain])) begin
        $display("scan_shift: FAIL no +chain_length%0d given", chain);
        $fatal(1, "expected chain lengths missing");
      end
      if (expected[chain] > longest)
        longest = expected[chain];
      measured[chain] = -1;
      mismatches[chain] = 0;
    end
    $display("scan_shift: %0d chains, longest %0d flip-flops, scan_clk %0.1f ns",
             CHAINS, longest, SCAN_PERIOD_NS);
    shifts = 0;

    // Stop a run that hangs
    fork
      begin
        #((6.0 * longest + 200.0) * SCAN_PERIOD_NS);
        $display("SCAN SHIFT FAIL");
        $fatal(1, "scan shift timed out");
      end
    join_none

    // Flush every chain with zeros
    $display("scan_shift: flushing with zeros");
    repeat (longest + 16)
      shift('0);
    rest = scan_out;
    for (int chain = 0; chain < CHAINS; chain++)
      if ($isunknown(rest[chain])) begin
        $display("scan_shift: FAIL chain %0d output is %b after the flush", chain, rest[chain]);
        failed = 1'b1;
      end else if (rest[chain]) begin
        $display("scan_shift: chain %0d inverts", chain);
      end

    // Measure each length with a single one
    $display("scan_shift: measuring with a single one");
    shift('1);
    for (int k = 1; k <= 2 * longest + 16; k++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (measured[chain] < 0 && scan_out[chain] !== rest[chain])
          measured[chain] = k;
      shift('0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] < 0) begin
        $display("scan_shift: FAIL chain %0d broken, no one came out in %0d shifts",
                 chain, 2 * longest + 16);
        failed = 1'b1;
      end else if (measured[chain] != expected[chain]) begin
        $display("scan_shift: FAIL chain %0d is %0d long, %0d expected",
                 chain, measured[chain], expected[chain]);
        failed = 1'b1;
      end
    end

    // Shift the pattern through every chain at once
    // The ones of the single-one pass have left, so every output holds its
    // rest value until the pattern arrives after exactly the chain length.
    $display("scan_shift: shifting the pattern");
    for (int k = 0; k < 2 * longest + 8; k++) begin
      logic [CHAINS-1:0] value;
      for (int chain = 0; chain < CHAINS; chain++)
        value[chain] = k < longest + 8 ? pattern_bit(chain, k) : 1'b0;
      shift(value);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic want;
        int delay;
        delay = expected[chain];
        want = k + 1 - delay >= 0 && k + 1 - delay < longest + 8
               ? pattern_bit(chain, k + 1 - delay) ^ rest[chain] : rest[chain];
        if (scan_out[chain] !== want) begin
          if (mismatches[chain] < 4)
            $display("scan_shift: chain %0d shift %0d gave %b, %b expected",
                     chain, k + 1, scan_out[chain], want);
          mismatches[chain]++;
        end
      end
    end

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %s expected %0d pattern %s (%0d mismatches)",
               chain, measured[chain] < 0 ? "none" : $sformatf("%0d", measured[chain]),
               expected[chain], mismatches[chain] == 0 ? "ok" : "FAIL", mismatches[chain]);
      if (mismatches[chain] != 0)
        failed = 1'b1;
      for (int other = 0; other < CHAINS; other++)
        if (measured[chain] >= 0 && measured[other] >= 0 && measured[chain] - measured[other] > 1) begin
          $display("scan_shift: FAIL chains %0d and %0d differ by %0d flip-flops",
                   chain, other, measured[chain] - measured[other]);
          failed = 1'b1;
        end
    end
    $display("scan_shift: %0d shifts in %0t", shifts, $time);
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
