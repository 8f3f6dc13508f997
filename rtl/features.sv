// Feature unit

module features (
  input  logic         clk_core,
  input  logic         gclk_cls,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s3_valid,
  input  logic [16:0]  s3_sb,
  input  logic [47:0]  s3_cal,
  output logic         s5_valid,
  output logic [16:0]  s5_sb,
  output logic [207:0] s5_tree_feat,
  output logic [63:0]  s5_net_feat,
  input  logic         line_we,
  input  logic [7:0]   line_addr,
  input  logic [31:0]  line_wdata,
  input  logic [15:0]  cfg_addr,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rhit
);

  localparam logic [15:0] TEST_BASE = 16'h0010;
  localparam logic [7:0]  TEST_LINE = 8'h10;
  localparam int          TEST_WIDTH = 23;

  // Band pairs of d01, d02, d03, d12, d13 and d23
  localparam int PAIR_FIRST [6]  = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_SECOND [6] = '{1, 2, 3, 2, 3, 3};

  // Decode one radix-4 Booth digit as {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    logic negative;
    one      = bits[1] ^ bits[0];
    two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2] & ~(bits[1] & bits[0]);
    return {negative, two, one};
  endfunction

  // Form one Booth row of t * (a + b), inverted when the digit is negative
  function automatic logic [TEST_WIDTH-1:0] booth_row(input logic [2:0] digit, input logic [12:0] sum);
    logic [13:0] magnitude;
    magnitude = ({14{digit[0]}} & {1'b0, sum}) | ({14{digit[1]}} & {sum, 1'b0});
    return {TEST_WIDTH{digit[2]}} ^ TEST_WIDTH'(magnitude);
  endfunction

  // Map a difference to clamp((d >> 4) + 128, 0, 255)
  function automatic logic [7:0] offset_feature(input logic [12:4] difference);
    if (difference[12] == difference[11])
      return {~difference[11], difference[10:4]};
    return {8{~difference[12]}};
  endfunction

  // Test registers
  // A write lands at edge 4 from stage 3 of the line, after both reads of
  // the pixel ahead and before both reads of the pixel behind.
  logic [12:0] test_setting [4];
  logic [3:0]  test_write;

  for (genvar k = 0; k < 4; k++) begin : g_test
    logic        write;
    logic        gclk_test;
    logic [12:0] setting;

    assign write         = line_we && line_addr == TEST_LINE + 8'(k);
    assign test_write[k] = write;

    clock_gate u_gate_test (
      .clk     (clk_core),
      .en      (write),
      .test_en (scan_en),
      .gclk    (gclk_test)
    );

    // Keep t, band b and band a
    always_ff @(posedge gclk_test or negedge rst_n) begin
      if (!rst_n)
        setting <= '0;
      else
        setting <= {line_wdata[24:16], line_wdata[3:0]};
    end

    assign test_setting[k] = setting;
  end

  // Leave the write bits without a register unread
  logic unused_wdata;

  assign unused_wdata = ^{line_wdata[31:25], line_wdata[15:4]};

  // Read back
  always_comb begin
    cfg_rdata = '0;
    cfg_rhit  = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (cfg_addr == TEST_BASE + 16'(k)) begin
        cfg_rhit  = 1'b1;
        cfg_rdata = {7'b0, test_setting[k][12:4], 12'b0, test_setting[k][3:0]};
      end
    end
  end

  // Split the calibrated bands
  logic [11:0] band [4];

  for (genvar b = 0; b < 4; b++) begin : g_band
    assign band[b] = s3_cal[12*b +: 12];
  end

  // Stage 4 registers
  logic        s3_pixel;
  logic        gclk_s4;
  logic        gclk_s4_sb;
  logic        s4_valid;
  logic [16:0] s4_sb;
  logic [47:0] s4_cal;
  logic [12:0] s4_test_sum [4];
  logic [12:0] s4_test_difference [4];

  // Load data on pixels only, markers pass with the sideband
  assign s3_pixel = s3_valid && !s3_sb[15];

  clock_gate u_gate_s4 (
    .clk     (gclk_cls),
    .en      (s3_pixel),
    .test_en (scan_en),
    .gclk    (gclk_s4)
  );

  clock_gate u_gate_s4_sb (
    .clk     (gclk_cls),
    .en      (s3_valid),
    .test_en (scan_en),
    .gclk    (gclk_s4_sb)
  );

  always_ff @(posedge gclk_cls or negedge rst_n) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge gclk_s4_sb) begin
    s4_sb <= s3_sb;
  end

  // Store b - a because stage 5 then needs only the sign of t * (a + b) + (b - a) * 256
  always_ff @(posedge gclk_s4) begin
    s4_cal <= s3_cal;
    for (int k = 0; k < 4; k++) begin
      s4_test_sum[k]        <= {1'b0, band[test_setting[k][1:0]]} + {1'b0, band[test_setting[k][3:2]]};
      s4_test_difference[k] <= {1'b0, band[test_setting[k][3:2]]} - {1'b0, band[test_setting[k][1:0]]};
    end
  end

  // Subtract the band pairs
  logic [12:0] difference [6];

  for (genvar p = 0; p < 6; p++) begin : g_pair
    assign difference[p] = {1'b0, s4_cal[12*PAIR_FIRST[p] +: 12]} - {1'b0, s4_cal[12*PAIR_SECOND[p] +: 12]};
  end

  // Compare the normalized differences
  logic [3:0] test_result;

  for (genvar k = 0; k < 4; k++) begin : g_compare
    logic [10:0]                threshold_bits;
    logic [6:0][TEST_WIDTH-1:0] rows;
    logic [TEST_WIDTH-1:0]      correction;
    logic [TEST_WIDTH-1:0]      sum;
    logic [TEST_WIDTH-1:1]      carry;
    logic [TEST_WIDTH-1:0]      total;

    assign threshold_bits = {test_setting[k][12], test_setting[k][12:4], 1'b0};

    // Form the five Booth rows and their +1 terms
    for (genvar d = 0; d < 5; d++) begin : g_digit
      logic [2:0] digit;

      assign digit             = booth_digit(threshold_bits[2*d +: 3]);
      assign rows[d]           = booth_row(digit, s4_test_sum[k]) << (2 * d);
      assign correction[2*d]   = digit[2];
      assign correction[2*d+1] = 1'b0;
    end

    assign correction[TEST_WIDTH-1:10] = '0;
    assign rows[5]                     = correction;
    assign rows[6]                     = {{(TEST_WIDTH - 21){s4_test_difference[k][12]}}, s4_test_difference[k], 8'b0};

    carry_save_tree #(
      .ROWS  (7),
      .WIDTH (TEST_WIDTH)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    // Take the sign of the total
    assign total          = sum + {carry, 1'b0};
    assign test_result[k] = total[TEST_WIDTH-1];
  end

  // Stage 5 registers
  logic        s4_pixel;
  logic        gclk_s5;
  logic        gclk_s5_sb;
  logic [47:0] s5_cal;
  logic [12:0] s5_difference [6];
  logic [3:0]  s5_test;
  logic [31:0] s5_offset_feature;

  assign s4_pixel = s4_valid && !s4_sb[15];

  clock_gate u_gate_s5 (
    .clk     (gclk_cls),
    .en      (s4_pixel),
    .test_en (scan_en),
    .gclk    (gclk_s5)
  );

  clock_gate u_gate_s5_sb (
    .clk     (gclk_cls),
    .en      (s4_valid),
    .test_en (scan_en),
    .gclk    (gclk_s5_sb)
  );

  always_ff @(posedge gclk_cls or negedge rst_n) begin
    if (!rst_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always_ff @(posedge gclk_s5_sb) begin
    s5_sb <= s4_sb;
  end

  always_ff @(posedge gclk_s5) begin
    s5_cal            <= s4_cal;
    s5_difference     <= difference;
    s5_test           <= test_result;
    s5_offset_feature <= {offset_feature(difference[2][12:4]), offset_feature(difference[5][12:4]),
                          offset_feature(difference[3][12:4]), offset_feature(difference[0][12:4])};
  end

  // Check that no pixel sees half of a test write
  // A pixel in s3 would read the old band select at edge 4 and the new
  // threshold at edge 5, and a pixel in s4 is closer than two edges.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk_core) disable iff (!rst_n) !(|test_write && s3_pixel))
    else $error("features: pixel in s3 at an ND_TEST write");
  assert property (@(posedge clk_core) disable iff (!rst_n) !(line_we && s4_pixel))
    else $error("features: pixel in s4 beside a write token");
  /* verilator lint_on SYNCASYNCNET */

  // Assemble the tree features
  always_comb begin
    s5_tree_feat = '0;
    for (int b = 0; b < 4; b++)
      s5_tree_feat[13*b +: 13] = {1'b0, s5_cal[12*b +: 12]};
    for (int p = 0; p < 6; p++)
      s5_tree_feat[13*(4+p) +: 13] = s5_difference[p];
    for (int k = 0; k < 4; k++)
      s5_tree_feat[13*(10+k)] = s5_test[k];
  end

  // Assemble the network features
  always_comb begin
    for (int b = 0; b < 4; b++)
      s5_net_feat[8*b +: 8] = s5_cal[12*b+4 +: 8];
    s5_net_feat[63:32] = s5_offset_feature;
  end

endmodule
