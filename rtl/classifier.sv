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
  input  logic        cfg_we,
  input  logic        cfg_re,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cls_rdata,
  output logic        cls_rhit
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
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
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
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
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
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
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

  // Check that no pixel is between stages 5 and 9 during a write
  assert property (@(posedge clk_core) !(cfg_we && stage_pixel != '0));

  // Leave cfg_re unread, reads need no strobe
  logic unused_re;
  assign unused_re = cfg_re;

endmodule
