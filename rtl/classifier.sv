// Classifier

module classifier #(
  parameter int HIDDEN_UNITS = 6
) (
  input  logic        clk_core,
  input  logic        gclk_cls,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s3_valid,
  input  logic [16:0] s3_sb,
  input  logic [47:0] s3_cal,
  output logic        s11_valid,
  output logic [16:0] s11_sb,
  output logic [1:0]  s11_class,
  input  logic        cfg_line,
  input  logic        cfg_re,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cls_rdata,
  output logic        cls_rhit
);

  // Carry the writes beside the stages
  // Stages without a tap only pass the token on.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:1]       line_we;
  logic [9:1][7:0]  line_addr;
  logic [9:1][31:0] line_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  write_line #(
    .HIDDEN_UNITS (HIDDEN_UNITS)
  ) u_line (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cfg_line   (cfg_line),
    .cfg_addr   (cfg_addr[7:0]),
    .cfg_wdata  (cfg_wdata),
    .line_we    (line_we),
    .line_addr  (line_addr),
    .line_wdata (line_wdata)
  );

  // Features
  logic         s5_valid;
  logic [16:0]  s5_sb;
  logic [207:0] s5_tree_feat;
  logic [63:0]  s5_net_feat;
  logic [31:0]  features_rdata;
  logic         features_rhit;

  features u_features (
    .clk_core     (clk_core),
    .gclk_cls     (gclk_cls),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .s3_valid     (s3_valid),
    .s3_sb        (s3_sb),
    .s3_cal       (s3_cal),
    .s5_valid     (s5_valid),
    .s5_sb        (s5_sb),
    .s5_tree_feat (s5_tree_feat),
    .s5_net_feat  (s5_net_feat),
    .line_we      (line_we[3]),
    .line_addr    (line_addr[3]),
    .line_wdata   (line_wdata[3]),
    .cfg_addr     (cfg_addr),
    .cfg_rdata    (features_rdata),
    .cfg_rhit     (features_rhit)
  );

  // Carry the valid and sideband through stages 6 to 10
  logic [10:5] stage_valid;
  logic [16:0] stage_sb [5:10];

  assign stage_valid[5] = s5_valid;
  assign stage_sb[5]    = s5_sb;

  for (genvar s = 6; s <= 10; s++) begin : g_stage
    logic        gclk_stage;
    logic        valid;
    logic [16:0] sb;

    clock_gate u_gate_sb (
      .clk     (gclk_cls),
      .en      (stage_valid[s-1]),
      .test_en (scan_en),
      .gclk    (gclk_stage)
    );

    always_ff @(posedge gclk_cls or negedge rst_n) begin
      if (!rst_n)
        valid <= 1'b0;
      else
        valid <= stage_valid[s-1];
    end

    always_ff @(posedge gclk_stage) begin
      sb <= stage_sb[s-1];
    end

    assign stage_valid[s] = valid;
    assign stage_sb[s]    = sb;
  end

  // Mark the stages that hold a pixel
  logic [9:5] stage_pixel;

  for (genvar s = 5; s <= 9; s++) begin : g_pixel
    assign stage_pixel[s] = stage_valid[s] && !stage_sb[s][15];
  end

  // Decision tree
  logic [1:0]  s10_leaf_class;
  logic        s10_leaf_ambiguous;
  logic [31:0] tree_rdata;
  logic        tree_rhit;

  decision_tree u_tree (
    .clk_core           (clk_core),
    .gclk_cls           (gclk_cls),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .stage_pixel        (stage_pixel),
    .s5_tree_feat       (s5_tree_feat),
    .s10_leaf_class     (s10_leaf_class),
    .s10_leaf_ambiguous (s10_leaf_ambiguous),
    .line_we            (line_we[9:5]),
    .line_addr          (line_addr[9:5]),
    .line_wdata         (line_wdata[9:5]),
    .cfg_addr           (cfg_addr),
    .cfg_rdata          (tree_rdata),
    .cfg_rhit           (tree_rhit)
  );

  // Network
  logic [1:0]  net_class;
  logic [31:0] network_rdata;
  logic        network_rhit;

  network #(
    .HIDDEN_UNITS (HIDDEN_UNITS)
  ) u_network (
    .clk_core      (clk_core),
    .gclk_cls      (gclk_cls),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stage_pixel   (stage_pixel),
    .s5_net_feat   (s5_net_feat),
    .net_class     (net_class),
    .hidden_we     (line_we[5]),
    .hidden_addr   (line_addr[5]),
    .hidden_wdata  (line_wdata[5]),
    .output_we     (line_we[8]),
    .output_addr   (line_addr[8]),
    .output_wdata  (line_wdata[8]),
    .cfg_addr      (cfg_addr),
    .cfg_rdata     (network_rdata),
    .cfg_rhit      (network_rhit)
  );

  // Pick the final class, 0 for a marker
  logic gclk_s11;

  clock_gate u_gate_s11 (
    .clk     (gclk_cls),
    .en      (stage_valid[10]),
    .test_en (scan_en),
    .gclk    (gclk_s11)
  );

  always_ff @(posedge gclk_cls or negedge rst_n) begin
    if (!rst_n)
      s11_valid <= 1'b0;
    else
      s11_valid <= stage_valid[10];
  end

  always_ff @(posedge gclk_s11) begin
    s11_sb <= stage_sb[10];
    if (stage_sb[10][15])
      s11_class <= 2'd0;
    else if (s10_leaf_ambiguous)
      s11_class <= net_class;
    else
      s11_class <= s10_leaf_class;
  end

  // Merge the read data of the three units
  assign cls_rdata = features_rdata | tree_rdata | network_rdata;
  assign cls_rhit  = features_rhit | tree_rhit | network_rhit;

  // Check that no pixel leads a write token by less than two stages
  // Neither pipeline stalls, and every tap lands a write at the first edge
  // that reads its register, so a pixel in the stage right behind a token
  // already sees the new value. A pixel can follow a classifier write by
  // one edge, but a write never follows a pixel by less than two.
  logic s10_pixel;

  assign s10_pixel = stage_valid[10] && !stage_sb[10][15];

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk_core) disable iff (!rst_n)
      !(line_we[4] && stage_pixel[5]))
    else $error("classifier: pixel ahead of the write token in stage 4");
  for (genvar stage = 5; stage <= 8; stage++) begin : g_spacing
    assert property (@(posedge clk_core) disable iff (!rst_n)
        !(line_we[stage] && (stage_pixel[stage] || stage_pixel[stage+1])))
      else $error("classifier: pixel beside or ahead of the write token in stage %0d", stage);
  end
  assert property (@(posedge clk_core) disable iff (!rst_n)
      !(line_we[9] && (stage_pixel[9] || s10_pixel)))
    else $error("classifier: pixel beside or ahead of the write token in stage 9");
  /* verilator lint_on SYNCASYNCNET */

  // Leave cfg_re unread, reads need no strobe
  logic unused_re;
  assign unused_re = cfg_re;

endmodule
