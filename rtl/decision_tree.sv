// Decision tree

module decision_tree (
  input  logic         clk_core,
  input  logic         gclk_cls,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [9:5]   stage_pixel,
  input  logic [207:0] s5_tree_feat,
  output logic [1:0]   s10_leaf_class,
  output logic         s10_leaf_ambiguous,
  input  logic [9:5]       line_we,
  input  logic [9:5][7:0]  line_addr,
  input  logic [9:5][31:0] line_wdata,
  input  logic [15:0]  cfg_addr,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rhit
);

  localparam logic [15:0] NODE_BASE = 16'h0020;
  localparam logic [15:0] LEAF_BASE = 16'h0040;
  localparam logic [7:0]  NODE_LINE = 8'h20;
  localparam logic [7:0]  LEAF_LINE = 8'h40;
  localparam int          RIDING_WIDTH = 130;

  typedef logic [15:0][12:0] feature_vector_t;

  // Keep only the feature bits that can be nonzero
  function automatic logic [RIDING_WIDTH-1:0] compact(input feature_vector_t features);
    logic [RIDING_WIDTH-1:0] riding;
    for (int k = 0; k < 4; k++)
      riding[12*k +: 12] = features[k][11:0];
    for (int k = 0; k < 6; k++)
      riding[48+13*k +: 13] = features[4+k];
    for (int k = 0; k < 4; k++)
      riding[126+k] = features[10+k][0];
    return riding;
  endfunction

  // Put the zero bits back
  function automatic feature_vector_t expand(input logic [RIDING_WIDTH-1:0] riding);
    feature_vector_t features;
    features = '0;
    for (int k = 0; k < 4; k++)
      features[k][11:0] = riding[12*k +: 12];
    for (int k = 0; k < 6; k++)
      features[4+k] = riding[48+13*k +: 13];
    for (int k = 0; k < 4; k++)
      features[10+k][0] = riding[126+k];
    return features;
  endfunction

  // Select one feature with an AND-OR mux so the two lookups of a level stay apart
  function automatic logic [12:0] pick(input feature_vector_t features, input logic [3:0] select);
    logic [12:0] value;
    value = '0;
    for (int k = 0; k < 16; k++)
      value |= features[k] & {13{select == 4'(k)}};
    return value;
  endfunction

  // Give the line stage that each node takes its write from
  // A level looks up both children of its node one edge before it compares
  // them, so nodes 0 to 2 are read at edge 6, 3 to 6 at 7, 7 to 14 at 8
  // and 15 to 30 at 9. Each takes its write from the stage before that
  // edge, and the leaves take theirs from stage 9 for edge 10.
  function automatic int node_stage(input int node);
    if (node < 3)
      return 5;
    if (node < 7)
      return 6;
    if (node < 15)
      return 7;
    return 8;
  endfunction

  // Node registers
  logic [3:0]  node_select [31];
  logic [12:0] node_threshold [31];

  for (genvar n = 0; n < 31; n++) begin : g_node
    localparam int STAGE = node_stage(n);

    logic        write;
    logic        gclk_node;
    logic [16:0] setting;

    assign write = line_we[STAGE] && line_addr[STAGE] == NODE_LINE + 8'(n);

    clock_gate u_gate_node (
      .clk     (clk_core),
      .en      (write),
      .test_en (scan_en),
      .gclk    (gclk_node)
    );

    always_ff @(posedge gclk_node or negedge rst_n) begin
      if (!rst_n)
        setting <= '0;
      else
        setting <= line_wdata[STAGE][16:0];
    end

    assign node_select[n]    = setting[3:0];
    assign node_threshold[n] = setting[16:4];
  end

  // Leaf registers
  logic [2:0] leaf [32];

  for (genvar m = 0; m < 32; m++) begin : g_leaf
    logic       write;
    logic       gclk_leaf;
    logic [2:0] setting;

    assign write = line_we[9] && line_addr[9] == LEAF_LINE + 8'(m);

    clock_gate u_gate_leaf (
      .clk     (clk_core),
      .en      (write),
      .test_en (scan_en),
      .gclk    (gclk_leaf)
    );

    always_ff @(posedge gclk_leaf or negedge rst_n) begin
      if (!rst_n)
        setting <= '0;
      else
        setting <= line_wdata[9][2:0];
    end

    assign leaf[m] = setting;
  end

  // Leave the write bits without a register unread
  logic unused_wdata;

  assign unused_wdata = ^{line_wdata[8][31:17], line_wdata[7][31:17], line_wdata[6][31:17],
                          line_wdata[5][31:17], line_wdata[9][31:3]};

  // Read back
  always_comb begin
    cfg_rdata = '0;
    cfg_rhit  = 1'b0;
    for (int n = 0; n < 31; n++) begin
      if (cfg_addr == NODE_BASE + 16'(n)) begin
        cfg_rhit  = 1'b1;
        cfg_rdata = {15'b0, node_threshold[n], node_select[n]};
      end
    end
    for (int m = 0; m < 32; m++) begin
      if (cfg_addr == LEAF_BASE + 16'(m)) begin
        cfg_rhit  = 1'b1;
        cfg_rdata = {29'b0, leaf[m]};
      end
    end
  end

  // Index the nodes of each depth from zero
  logic [3:0]  depth2_select [4];
  logic [12:0] depth2_threshold [4];
  logic [3:0]  depth3_select [8];
  logic [12:0] depth3_threshold [8];
  logic [3:0]  depth4_select [16];
  logic [12:0] depth4_threshold [16];

  for (genvar i = 0; i < 4; i++) begin : g_depth2
    assign depth2_select[i]    = node_select[3+i];
    assign depth2_threshold[i] = node_threshold[3+i];
  end

  for (genvar i = 0; i < 8; i++) begin : g_depth3
    assign depth3_select[i]    = node_select[7+i];
    assign depth3_threshold[i] = node_threshold[7+i];
  end

  for (genvar i = 0; i < 16; i++) begin : g_depth4
    assign depth4_select[i]    = node_select[15+i];
    assign depth4_threshold[i] = node_threshold[15+i];
  end

  // Stage gates
  logic gclk_s6;
  logic gclk_s7;
  logic gclk_s8;
  logic gclk_s9;
  logic gclk_s10;

  clock_gate u_gate_s6 (
    .clk     (gclk_cls),
    .en      (stage_pixel[5]),
    .test_en (scan_en),
    .gclk    (gclk_s6)
  );

  clock_gate u_gate_s7 (
    .clk     (gclk_cls),
    .en      (stage_pixel[6]),
    .test_en (scan_en),
    .gclk    (gclk_s7)
  );

  clock_gate u_gate_s8 (
    .clk     (gclk_cls),
    .en      (stage_pixel[7]),
    .test_en (scan_en),
    .gclk    (gclk_s8)
  );

  clock_gate u_gate_s9 (
    .clk     (gclk_cls),
    .en      (stage_pixel[8]),
    .test_en (scan_en),
    .gclk    (gclk_s9)
  );

  clock_gate u_gate_s10 (
    .clk     (gclk_cls),
    .en      (stage_pixel[9]),
    .test_en (scan_en),
    .gclk    (gclk_s10)
  );

  // Each level compares the node that the level before picked and looks up
  // both of its children. Because pixels are at least two cycles apart, a
  // feature copy still holds its pixel one cycle later, which is why copies
  // are taken only at edges 6 and 8.

  // Check the pixel spacing that the lookups rely on
  // Every tree register is read at one edge only, so a write that lands at
  // that edge is in order for every pixel behind its token and for every
  // pixel at least two edges ahead of it, which the classifier checks.
  assert property (@(posedge gclk_cls) !(stage_pixel[5] && stage_pixel[6]));

  // Level 1 at the root
  feature_vector_t s5_features;
  logic            right_1;

  assign s5_features = s5_tree_feat;
  assign right_1     = $signed(pick(s5_features, node_select[0])) > $signed(node_threshold[0]);

  logic                    s6_path;
  logic [12:0]             s6_value;
  logic [12:0]             s6_threshold;
  logic [RIDING_WIDTH-1:0] s6_riding;

  always_ff @(posedge gclk_s6) begin
    s6_path      <= right_1;
    s6_value     <= right_1 ? pick(s5_features, node_select[2]) : pick(s5_features, node_select[1]);
    s6_threshold <= right_1 ? node_threshold[2] : node_threshold[1];
    s6_riding    <= compact(s5_features);
  end

  // Level 2 with children from the s5 features
  logic        right_2;
  logic [12:0] left_value_2;
  logic [12:0] right_value_2;

  assign right_2       = $signed(s6_value) > $signed(s6_threshold);
  assign left_value_2  = pick(s5_features, depth2_select[{s6_path, 1'b0}]);
  assign right_value_2 = pick(s5_features, depth2_select[{s6_path, 1'b1}]);

  logic [1:0]  s7_path;
  logic [12:0] s7_value;
  logic [12:0] s7_threshold;

  always_ff @(posedge gclk_s7) begin
    s7_path      <= {s6_path, right_2};
    s7_value     <= right_2 ? right_value_2 : left_value_2;
    s7_threshold <= right_2 ? depth2_threshold[{s6_path, 1'b1}] : depth2_threshold[{s6_path, 1'b0}];
  end

  // Level 3 with children from the copy of edge 6
  feature_vector_t s6_features;
  logic            right_3;
  logic [12:0]     left_value_3;
  logic [12:0]     right_value_3;

  assign s6_features   = expand(s6_riding);
  assign right_3       = $signed(s7_value) > $signed(s7_threshold);
  assign left_value_3  = pick(s6_features, depth3_select[{s7_path, 1'b0}]);
  assign right_value_3 = pick(s6_features, depth3_select[{s7_path, 1'b1}]);

  logic [2:0]              s8_path;
  logic [12:0]             s8_value;
  logic [12:0]             s8_threshold;
  logic [RIDING_WIDTH-1:0] s8_riding;

  always_ff @(posedge gclk_s8) begin
    s8_path      <= {s7_path, right_3};
    s8_value     <= right_3 ? right_value_3 : left_value_3;
    s8_threshold <= right_3 ? depth3_threshold[{s7_path, 1'b1}] : depth3_threshold[{s7_path, 1'b0}];
    s8_riding    <= s6_riding;
  end

  // Level 4 with children from the copy of edge 8
  feature_vector_t s8_features;
  logic            right_4;
  logic [12:0]     left_value_4;
  logic [12:0]     right_value_4;

  assign s8_features   = expand(s8_riding);
  assign right_4       = $signed(s8_value) > $signed(s8_threshold);
  assign left_value_4  = pick(s8_features, depth4_select[{s8_path, 1'b0}]);
  assign right_value_4 = pick(s8_features, depth4_select[{s8_path, 1'b1}]);

  logic [3:0]  s9_path;
  logic [12:0] s9_value;
  logic [12:0] s9_threshold;

  always_ff @(posedge gclk_s9) begin
    s9_path      <= {s8_path, right_4};
    s9_value     <= right_4 ? right_value_4 : left_value_4;
    s9_threshold <= right_4 ? depth4_threshold[{s8_path, 1'b1}] : depth4_threshold[{s8_path, 1'b0}];
  end

  // Level 5 and the leaf
  logic right_5;

  assign right_5 = $signed(s9_value) > $signed(s9_threshold);

  always_ff @(posedge gclk_s10) begin
    {s10_leaf_ambiguous, s10_leaf_class} <= right_5 ? leaf[{s9_path, 1'b1}] : leaf[{s9_path, 1'b0}];
  end

endmodule
