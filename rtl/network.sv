// Classification network

module network #(
  parameter int HIDDEN_UNITS = 6
) (
  input  logic        clk_core,
  input  logic        gclk_cls,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:5]  stage_pixel,
  input  logic [63:0] s5_net_feat,
  output logic [1:0]  net_class,
  input  logic        hidden_we,
  input  logic [7:0]  hidden_addr,
  input  logic [31:0] hidden_wdata,
  input  logic        output_we,
  input  logic [7:0]  output_addr,
  input  logic [31:0] output_wdata,
  input  logic [15:0] cfg_addr,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rhit
);

  localparam logic [15:0] HIDDEN_WEIGHT_BASE      = 16'h0060;
  localparam logic [15:0] HIDDEN_BIAS_BASE        = 16'h0070;
  localparam logic [15:0] OUTPUT_WEIGHT_BASE      = 16'h0080;
  localparam logic [15:0] OUTPUT_WEIGHT_HIGH_BASE = 16'h0084;
  localparam logic [15:0] OUTPUT_BIAS_BASE        = 16'h0088;
  localparam logic [7:0]  HIDDEN_WEIGHT_LINE      = 8'h60;
  localparam logic [7:0]  HIDDEN_BIAS_LINE        = 8'h70;
  localparam logic [7:0]  OUTPUT_WEIGHT_LINE      = 8'h80;
  localparam logic [7:0]  OUTPUT_WEIGHT_HIGH_LINE = 8'h84;
  localparam logic [7:0]  OUTPUT_BIAS_LINE        = 8'h88;

  localparam int LOW_UNITS    = HIDDEN_UNITS < 8 ? HIDDEN_UNITS : 8;
  localparam int HIGH_UNITS   = HIDDEN_UNITS > 8 ? HIDDEN_UNITS - 8 : 0;
  localparam int OUTPUT_SLOTS = (HIDDEN_UNITS + 1) / 2;
  localparam int WIDTH        = 17;
  localparam int HIDDEN_ROWS  = 10;
  localparam int OUTPUT_ROWS  = 2 * OUTPUT_SLOTS + 2 + (HIGH_UNITS > 0 ? 1 : 0);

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

  // Form one Booth row of a weight digit times an 8-bit value, as ten unsigned bits
  function automatic logic [9:0] booth_row(input logic [2:0] bits, input logic [7:0] value);
    logic [2:0] digit;
    logic [8:0] magnitude;
    digit     = booth_digit(bits);
    magnitude = ({9{digit[0]}} & {1'b0, value}) | ({9{digit[1]}} & {value, 1'b0});
    return {digit[2], magnitude ^ {9{digit[2]}}};
  endfunction

  // Weigh the negative rows of a weight group, 1 for the low digit and 4 for the high one
  function automatic logic [5:0] negative_rows(input logic [31:0] weights, input int count);
    logic [5:0] total;
    total = '0;
    for (int i = 0; i < count; i++) begin
      total += {5'b0, weights[4*i+1]};
      total += {3'b0, weights[4*i+3] & ~(weights[4*i+2] & weights[4*i+1]), 2'b0};
    end
    return total;
  endfunction

  // A negative row misses its +1 and its sign bits from bit 10 up, which
  // together add -1023 for every weighted count. Form -1023 * count modulo
  // 2^17 as one row, the count below bit 10 and its negation above.
  function automatic logic [WIDTH-1:0] booth_constant(input logic [5:0] count);
    logic [6:0] negated;
    negated = -{1'b0, count};
    return {negated, 4'b0, count};
  endfunction

  // Negative row counts of the written word
  // The hidden layer takes its writes from stage 5 of the line, for edge 6,
  // and the output layer from stage 8, for edge 9: the first edges that
  // read them. The second halves of the weights are read one edge later.
  logic [5:0] hidden_count_in;
  logic [5:0] low_count_in;

  assign hidden_count_in = negative_rows(hidden_wdata, 8);
  assign low_count_in    = negative_rows(output_wdata, LOW_UNITS);

  // Each hidden unit has four multiplier slots. They take features 0 to 3
  // while the pixel is in s5 and features 4 to 7 one cycle later. The s5
  // feature registers load only on pixels, and pixels are at least two
  // cycles apart, which leaves the same pixel in them for the second cycle.
  // The output layer shares its slots the same way while the pixel is in s8
  // and s9.
  logic            hidden_second;
  logic            output_second;
  logic [3:0][7:0] hidden_feature;

  assign hidden_second = stage_pixel[6];
  assign output_second = stage_pixel[9];

  for (genvar i = 0; i < 4; i++) begin : g_hidden_slot
    assign hidden_feature[i] = hidden_second ? s5_net_feat[8*(i+4) +: 8] : s5_net_feat[8*i +: 8];
  end

  // Check that the two cycles of a pixel never meet the next pixel
  assert property (@(posedge gclk_cls) !(stage_pixel[5] && stage_pixel[6]));
  assert property (@(posedge gclk_cls) !(stage_pixel[8] && stage_pixel[9]));

  // Check that no pixel sees half of a weight write
  // A pixel in s5 reads the low halves of the hidden weights at edge 6 and
  // the high halves at edge 7, and a pixel in s8 reads the output weights
  // the same way at edges 9 and 10.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk_core) disable iff (!rst_n)
      !(hidden_we && hidden_addr[7:4] == 4'h6 && stage_pixel[5]))
    else $error("network: pixel in s5 at a HIDDEN_WEIGHT write");
  assert property (@(posedge clk_core) disable iff (!rst_n)
      !(output_we && output_addr[7:3] == 5'h10 && stage_pixel[8]))
    else $error("network: pixel in s8 at an OUTPUT_WEIGHT write");
  /* verilator lint_on SYNCASYNCNET */

  // Hidden layer
  logic [31:0] hidden_weight_readback [HIDDEN_UNITS];
  logic [15:0] hidden_bias_readback [HIDDEN_UNITS];
  logic [7:0]  hidden [HIDDEN_UNITS];

  for (genvar j = 0; j < HIDDEN_UNITS; j++) begin : g_hidden
    logic                              weight_write;
    logic                              bias_write;
    logic                              gclk_weight;
    logic                              gclk_bias;
    logic [31:0]                       weight;
    logic [5:0]                        count;
    logic [15:0]                       bias;
    logic [15:0]                       slot_weight;
    logic [HIDDEN_ROWS-1:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]                  sum;
    logic [WIDTH-1:1]                  carry;
    logic [WIDTH-1:0]                  partial_sum;
    logic [WIDTH-1:1]                  partial_carry;

    // Weight and bias registers
    assign weight_write = hidden_we && hidden_addr == HIDDEN_WEIGHT_LINE + 8'(j);
    assign bias_write   = hidden_we && hidden_addr == HIDDEN_BIAS_LINE + 8'(j);

    clock_gate u_gate_weight (
      .clk     (clk_core),
      .en      (weight_write),
      .test_en (scan_en),
      .gclk    (gclk_weight)
    );

    clock_gate u_gate_bias (
      .clk     (clk_core),
      .en      (bias_write),
      .test_en (scan_en),
      .gclk    (gclk_bias)
    );

    always_ff @(posedge gclk_weight or negedge rst_n) begin
      if (!rst_n) begin
        weight <= '0;
        count  <= '0;
      end else begin
        weight <= hidden_wdata;
        count  <= hidden_count_in;
      end
    end

    always_ff @(posedge gclk_bias or negedge rst_n) begin
      if (!rst_n)
        bias <= '0;
      else
        bias <= hidden_wdata[15:0];
    end

    assign hidden_weight_readback[j] = weight;
    assign hidden_bias_readback[j]   = bias;

    // Form two Booth rows for every slot
    assign slot_weight = hidden_second ? weight[31:16] : weight[15:0];

    for (genvar i = 0; i < 4; i++) begin : g_slot
      assign rows[2*i]   = WIDTH'(booth_row({slot_weight[4*i +: 2], 1'b0}, hidden_feature[i]));
      assign rows[2*i+1] = WIDTH'(booth_row(slot_weight[4*i+1 +: 3], hidden_feature[i])) << 2;
    end

    // Start from the bias and constant, then add to the first half
    assign rows[8] = hidden_second ? partial_sum : WIDTH'($signed(bias));
    assign rows[9] = hidden_second ? {partial_carry, 1'b0} : booth_constant(count);

    carry_save_tree #(
      .ROWS  (HIDDEN_ROWS),
      .WIDTH (WIDTH)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    // Keep the partial sum in carry-save form at edges 6 and 7
    logic gclk_partial;

    clock_gate u_gate_partial (
      .clk     (gclk_cls),
      .en      (stage_pixel[5] || stage_pixel[6]),
      .test_en (scan_en),
      .gclk    (gclk_partial)
    );

    always_ff @(posedge gclk_partial) begin
      partial_sum   <= sum;
      partial_carry <= carry;
    end

    // Add, drop four bits and clamp to 0..255 at edge 8
    logic [WIDTH-1:0] total;
    logic             gclk_s8;
    logic [7:0]       s8_hidden;

    assign total = partial_sum + {partial_carry, 1'b0};

    clock_gate u_gate_s8 (
      .clk     (gclk_cls),
      .en      (stage_pixel[7]),
      .test_en (scan_en),
      .gclk    (gclk_s8)
    );

    always_ff @(posedge gclk_s8) begin
      if (total[WIDTH-1])
        s8_hidden <= 8'd0;
      else if (|total[WIDTH-2:12])
        s8_hidden <= 8'd255;
      else
        s8_hidden <= total[11:4];
    end

    assign hidden[j] = s8_hidden;
  end

  // Hidden values of the output slots, the last one kept when the count is
  // odd because its second weight is padded with zero
  logic [OUTPUT_SLOTS-1:0][7:0] slot_hidden;

  for (genvar i = 0; i < OUTPUT_SLOTS; i++) begin : g_output_slot
    if (i + OUTPUT_SLOTS < HIDDEN_UNITS) begin : g_pair
      assign slot_hidden[i] = output_second ? hidden[i+OUTPUT_SLOTS] : hidden[i];
    end else begin : g_single
      assign slot_hidden[i] = hidden[i];
    end
  end

  // Output layer
  logic [WIDTH-1:0] output_sum [4];
  logic [31:0]      output_weight_readback [4];
  logic [31:0]      output_weight_high_readback [4];
  logic [15:0]      output_bias_readback [4];

  for (genvar k = 0; k < 4; k++) begin : g_output
    logic                              low_write;
    logic                              bias_write;
    logic                              gclk_low;
    logic                              gclk_bias;
    logic [4*LOW_UNITS-1:0]            low;
    logic [5:0]                        count;
    logic [15:0]                       bias;
    logic [8*OUTPUT_SLOTS-1:0]         weight;
    logic [4*OUTPUT_SLOTS-1:0]         slot_weight;
    logic [OUTPUT_ROWS-1:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]                  sum;
    logic [WIDTH-1:1]                  carry;
    logic [WIDTH-1:0]                  partial_sum;
    logic [WIDTH-1:1]                  partial_carry;

    // Weight and bias registers
    assign low_write  = output_we && output_addr == OUTPUT_WEIGHT_LINE + 8'(k);
    assign bias_write = output_we && output_addr == OUTPUT_BIAS_LINE + 8'(k);

    clock_gate u_gate_low (
      .clk     (clk_core),
      .en      (low_write),
      .test_en (scan_en),
      .gclk    (gclk_low)
    );

    clock_gate u_gate_bias (
      .clk     (clk_core),
      .en      (bias_write),
      .test_en (scan_en),
      .gclk    (gclk_bias)
    );

    always_ff @(posedge gclk_low or negedge rst_n) begin
      if (!rst_n) begin
        low   <= '0;
        count <= '0;
      end else begin
        low   <= output_wdata[4*LOW_UNITS-1:0];
        count <= low_count_in;
      end
    end

    always_ff @(posedge gclk_bias or negedge rst_n) begin
      if (!rst_n)
        bias <= '0;
      else
        bias <= output_wdata[15:0];
    end

    assign weight[4*LOW_UNITS-1:0]   = low;
    assign output_weight_readback[k] = 32'(low);
    assign output_bias_readback[k]   = bias;

    // Weights of hidden units 8 and up
    if (HIGH_UNITS > 0) begin : g_high
      logic                    high_write;
      logic                    gclk_high;
      logic [4*HIGH_UNITS-1:0] high;
      logic [5:0]              high_count;

      assign high_write = output_we && output_addr == OUTPUT_WEIGHT_HIGH_LINE + 8'(k);

      clock_gate u_gate_high (
        .clk     (clk_core),
        .en      (high_write),
        .test_en (scan_en),
        .gclk    (gclk_high)
      );

      always_ff @(posedge gclk_high or negedge rst_n) begin
        if (!rst_n) begin
          high       <= '0;
          high_count <= '0;
        end else begin
          high       <= output_wdata[4*HIGH_UNITS-1:0];
          high_count <= negative_rows(output_wdata, HIGH_UNITS);
        end
      end

      assign weight[4*HIDDEN_UNITS-1:32]    = high;
      assign output_weight_high_readback[k] = 32'(high);
      assign rows[2*OUTPUT_SLOTS+2]         = output_second ? '0 : booth_constant(high_count);
    end else begin : g_no_high
      assign output_weight_high_readback[k] = '0;
    end

    // Pad an odd count with a zero weight
    if (HIDDEN_UNITS % 2 == 1) begin : g_pad
      assign weight[8*OUTPUT_SLOTS-1 -: 4] = 4'd0;
    end

    // Form two Booth rows for every slot
    assign slot_weight = output_second ? weight[8*OUTPUT_SLOTS-1:4*OUTPUT_SLOTS] : weight[4*OUTPUT_SLOTS-1:0];

    for (genvar i = 0; i < OUTPUT_SLOTS; i++) begin : g_slot
      assign rows[2*i]   = WIDTH'(booth_row({slot_weight[4*i +: 2], 1'b0}, slot_hidden[i]));
      assign rows[2*i+1] = WIDTH'(booth_row(slot_weight[4*i+1 +: 3], slot_hidden[i])) << 2;
    end

    // Start from the bias and constants, then add to the first half
    assign rows[2*OUTPUT_SLOTS]   = output_second ? partial_sum : WIDTH'($signed(bias));
    assign rows[2*OUTPUT_SLOTS+1] = output_second ? {partial_carry, 1'b0} : booth_constant(count);

    carry_save_tree #(
      .ROWS  (OUTPUT_ROWS),
      .WIDTH (WIDTH)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    // Keep the partial sum in carry-save form at edges 9 and 10
    logic gclk_partial;

    clock_gate u_gate_partial (
      .clk     (gclk_cls),
      .en      (stage_pixel[8] || stage_pixel[9]),
      .test_en (scan_en),
      .gclk    (gclk_partial)
    );

    always_ff @(posedge gclk_partial) begin
      partial_sum   <= sum;
      partial_carry <= carry;
    end

    assign output_sum[k] = partial_sum + {partial_carry, 1'b0};
  end

  // Read back
  always_comb begin
    cfg_rdata = '0;
    cfg_rhit  = 1'b0;
    for (int j = 0; j < HIDDEN_UNITS; j++) begin
      if (cfg_addr == HIDDEN_WEIGHT_BASE + 16'(j)) begin
        cfg_rhit  = 1'b1;
        cfg_rdata = hidden_weight_readback[j];
      end
      if (cfg_addr == HIDDEN_BIAS_BASE + 16'(j)) begin
        cfg_rhit  = 1'b1;
        cfg_rdata = {16'b0, hidden_bias_readback[j]};
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (cfg_addr == OUTPUT_WEIGHT_BASE + 16'(k)) begin
        cfg_rhit  = 1'b1;
        cfg_rdata = output_weight_readback[k];
      end
      if (HIGH_UNITS > 0 && cfg_addr == OUTPUT_WEIGHT_HIGH_BASE + 16'(k)) begin
        cfg_rhit  = 1'b1;
        cfg_rdata = output_weight_high_readback[k];
      end
      if (cfg_addr == OUTPUT_BIAS_BASE + 16'(k)) begin
        cfg_rhit  = 1'b1;
        cfg_rdata = {16'b0, output_bias_readback[k]};
      end
    end
  end

  // Compare every pair of outputs for stage 11, the lowest index wins a tie
  logic       above_1_0;
  logic       above_2_0;
  logic       above_3_0;
  logic       above_2_1;
  logic       above_3_1;
  logic       above_3_2;
  logic [3:1] winner;

  assign above_1_0 = $signed(output_sum[1]) > $signed(output_sum[0]);
  assign above_2_0 = $signed(output_sum[2]) > $signed(output_sum[0]);
  assign above_3_0 = $signed(output_sum[3]) > $signed(output_sum[0]);
  assign above_2_1 = $signed(output_sum[2]) > $signed(output_sum[1]);
  assign above_3_1 = $signed(output_sum[3]) > $signed(output_sum[1]);
  assign above_3_2 = $signed(output_sum[3]) > $signed(output_sum[2]);

  assign winner[1] = above_1_0 && !above_2_1 && !above_3_1;
  assign winner[2] = above_2_0 && above_2_1 && !above_3_2;
  assign winner[3] = above_3_0 && above_3_1 && above_3_2;

  assign net_class = {winner[2] | winner[3], winner[1] | winner[3]};

endmodule
