// Band calibration

module calibration (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s0_valid,
  input  logic [16:0] s0_sb,
  input  logic [47:0] s0_bands,
  input  logic [55:0] coef_a,
  input  logic [55:0] coef_b,
  input  logic        coef_double,
  output logic        s1_valid,
  output logic        s2_valid,
  output logic        s3_valid,
  output logic [16:0] s3_sb,
  output logic [47:0] s3_cal
);

  logic [3:0][11:0] band;
  logic [3:0][15:0] gain;
  logic [3:0][11:0] offset;

  logic [3:0][3:0][15:0] s1_part;
  logic [3:0][11:0]      s1_offset;
  logic [16:0]      s1_sb;
  logic [3:0][15:0] s2_scaled;
  logic [3:0][11:0] s2_offset;
  logic [16:0]      s2_sb;

  logic [3:0][27:0] product;
  logic [3:0][17:0] shifted;

  logic gclk_s1;
  logic gclk_s2;
  logic gclk_s3;

  logic unused_flag;

  // Split the words into bands
  // Bank A holds bands 0 and 1, bank B bands 2 and 3.
  assign gain[0]   = coef_a[15:0];
  assign offset[0] = coef_a[27:16];
  assign gain[1]   = coef_a[43:28];
  assign offset[1] = coef_a[55:44];
  assign gain[2]   = coef_b[15:0];
  assign offset[2] = coef_b[27:16];
  assign gain[3]   = coef_b[43:28];
  assign offset[3] = coef_b[55:44];
  assign band      = s0_bands;

  // Ignore the incoming error flag
  // The ingress leaves it clear for this stage to set.
  assign unused_flag = s0_sb[16];

  // Advance the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Multiply each band by the gain nibbles
  // Four narrow products leave room for the slot select in front of them.
  clock_gate u_gate_s1 (
    .clk     (clk),
    .en      (s0_valid),
    .test_en (scan_en),
    .gclk    (gclk_s1)
  );

  always_ff @(posedge gclk_s1) begin
    for (int index = 0; index < 4; index++) begin
      for (int nibble = 0; nibble < 4; nibble++) begin
        s1_part[index][nibble] <= {4'd0, band[index]} * {12'd0, gain[index][nibble*4 +: 4]};
      end
      s1_offset[index] <= offset[index];
    end
    // Markers carry no pixel and take no error flag
    s1_sb <= {coef_double && !s0_sb[15], s0_sb[15:0]};
  end

  // Add the partial products and drop twelve bits
  for (genvar index = 0; index < 4; index++) begin : g_product
    assign product[index] = {12'd0, s1_part[index][0]}
                          + {8'd0, s1_part[index][1], 4'd0}
                          + {4'd0, s1_part[index][2], 8'd0}
                          + {s1_part[index][3], 12'd0};
  end

  clock_gate u_gate_s2 (
    .clk     (clk),
    .en      (s1_valid),
    .test_en (scan_en),
    .gclk    (gclk_s2)
  );

  always_ff @(posedge gclk_s2) begin
    for (int index = 0; index < 4; index++) begin
      s2_scaled[index] <= product[index][27:12];
      s2_offset[index] <= s1_offset[index];
    end
    s2_sb <= s1_sb;
  end

  // Add the offset and clamp
  for (genvar index = 0; index < 4; index++) begin : g_offset
    assign shifted[index] = {2'b00, s2_scaled[index]} + {{6{s2_offset[index][11]}}, s2_offset[index]};
  end

  clock_gate u_gate_s3 (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (scan_en),
    .gclk    (gclk_s3)
  );

  always_ff @(posedge gclk_s3) begin
    for (int index = 0; index < 4; index++) begin
      if (shifted[index][17]) begin
        s3_cal[index*12 +: 12] <= 12'd0;
      end else if (shifted[index][16:12] != 5'd0) begin
        s3_cal[index*12 +: 12] <= 12'hFFF;
      end else begin
        s3_cal[index*12 +: 12] <= shifted[index][11:0];
      end
    end
    s3_sb <= s2_sb;
  end

endmodule
