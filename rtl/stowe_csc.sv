// Stowe-CSC top level

module stowe_csc #(
  parameter int HIDDEN_UNITS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  // Bits 63:54 of the tag are reserved and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] pix_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cls_valid,
  input  logic        cls_ready,
  output logic [31:0] cls_data,
  output logic        tile_valid,
  input  logic        tile_ready,
  output logic [63:0] tile_data,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  // Read only by the scan chains stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Clocks and reset
  logic        clk_core;
  logic        gclk_cal;
  logic        gclk_cls;
  logic        gclk_morph;
  logic        gclk_out;
  logic        gclk_bist;
  logic        rst_sync_n;
  logic        rst_early_n;
  logic        gate_test_en;

  // Root wake requests
  logic        front_wake_cal;
  logic        front_wake_cls;
  logic        wake_back;
  logic        morph_busy;
  logic        out_busy;
  logic        bist_wake;
  logic        wake_cal;
  logic        wake_morph;
  logic        wake_out;

  // Pipeline hand-over
  logic        s3_valid;
  logic [16:0] s3_sb;
  logic [47:0] s3_cal;
  logic        s11_valid;
  logic [16:0] s11_sb;
  logic [1:0]  s11_class;

  // Configuration bus
  logic        cfg_we;
  logic        cfg_line;
  logic        cfg_re;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cls_rdata;
  logic        cls_rhit;
  logic [31:0] back_rdata;
  logic        back_rhit;
  logic [31:0] bist_rdata;
  logic        bist_rhit;
  logic [31:0] cfg_rdata_in;
  logic        cfg_rhit_in;

  // Read responses and strip control
  logic        resp_valid;
  logic [63:0] resp_data;
  logic        resp_busy;
  logic        strip_start;
  logic [10:0] win_start;
  logic [11:0] win_width;

  // Flow control and idle state
  logic [4:0]  unf_space;
  logic [4:0]  morph_space;
  logic        back_idle;
  logic [7:0]  metal_revision;
  logic        front_idle;
  logic        system_idle;

  // Memory test
  logic        bist_busy;
  logic        bist_mode;
  logic        bist_req;
  logic        bist_req_small;
  logic        bist_we;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic [7:0]  front_bist_fail;
  logic [1:0]  back_bist_fail;
  logic [9:0]  bist_fail;

  // Combine root wake requests
  assign wake_cal = front_wake_cal || bist_wake;
  assign wake_morph = wake_back || morph_busy || bist_wake;
  assign wake_out = wake_back || morph_busy || out_busy;

  // Combine read data
  assign cfg_rdata_in = cls_rdata | back_rdata | bist_rdata;
  assign cfg_rhit_in = cls_rhit || back_rhit || bist_rhit;

  // Combine idle and fail flags
  assign system_idle = front_idle && back_idle;
  assign bist_fail = {back_bist_fail, front_bist_fail};

  // Tie off scan outputs
  // The chains are stitched in layout and replace this tie.
  assign scan_out = '0;

  // Clock control
  clock_ctrl u_clock (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .wake_cal   (wake_cal),
    .wake_cls   (front_wake_cls),
    .wake_morph (wake_morph),
    .wake_out   (wake_out),
    .wake_bist  (bist_wake),
    .clk_core   (clk_core),
    .gclk_cal   (gclk_cal),
    .gclk_cls   (gclk_cls),
    .gclk_morph (gclk_morph),
    .gclk_out   (gclk_out),
    .gclk_bist  (gclk_bist),
    .rst_early_n (rst_early_n),
    .rst_sync_n (rst_sync_n),
    .gate_test_en (gate_test_en)
  );

  // Metal revision, read in ID
  metal_revision #(
    .REVISION (8'h00)
  ) u_revision (
    .revision (metal_revision)
  );

  // Ingress, coefficient banks and calibration
  front_end #(
    .HIDDEN_UNITS (HIDDEN_UNITS)
  ) u_front (
    .clk_core     (clk_core),
    .gclk_cal     (gclk_cal),
    .rst_n        (rst_sync_n),
    .rst_early_n  (rst_early_n),
    .scan_en      (gate_test_en),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data[53:0]),
    .pix_ready    (pix_ready),
    .s3_valid     (s3_valid),
    .s3_sb        (s3_sb),
    .s3_cal       (s3_cal),
    .cfg_we       (cfg_we),
    .cfg_line     (cfg_line),
    .cfg_re       (cfg_re),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata_in (cfg_rdata_in),
    .cfg_rhit_in  (cfg_rhit_in),
    .resp_valid   (resp_valid),
    .resp_data    (resp_data),
    .resp_busy    (resp_busy),
    .strip_start  (strip_start),
    .win_start    (win_start),
    .win_width    (win_width),
    .unf_space    (unf_space),
    .morph_space  (morph_space),
    .back_idle    (back_idle),
    .metal_revision (metal_revision),
    .bist_busy    (bist_busy),
    .front_idle   (front_idle),
    .wake_cal     (front_wake_cal),
    .wake_cls     (front_wake_cls),
    .wake_back    (wake_back),
    .bist_mode    (bist_mode),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (front_bist_fail)
  );

  // Features and classifier
  classifier #(
    .HIDDEN_UNITS (HIDDEN_UNITS)
  ) u_classifier (
    .clk_core  (clk_core),
    .gclk_cls  (gclk_cls),
    .rst_n     (rst_sync_n),
    .scan_en   (gate_test_en),
    .s3_valid  (s3_valid),
    .s3_sb     (s3_sb),
    .s3_cal    (s3_cal),
    .s11_valid (s11_valid),
    .s11_sb    (s11_sb),
    .s11_class (s11_class),
    .cfg_line  (cfg_line),
    .cfg_re    (cfg_re),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cls_rdata (cls_rdata),
    .cls_rhit  (cls_rhit)
  );

  // Morphology, tile statistics and output streams
  back_end u_back (
    .clk_core       (clk_core),
    .gclk_morph     (gclk_morph),
    .gclk_out       (gclk_out),
    .rst_n          (rst_sync_n),
    .rst_early_n    (rst_early_n),
    .scan_en        (gate_test_en),
    .s11_valid      (s11_valid),
    .s11_sb         (s11_sb),
    .s11_class      (s11_class),
    .cls_valid      (cls_valid),
    .cls_ready      (cls_ready),
    .cls_data       (cls_data),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_data      (tile_data),
    .cfg_we         (cfg_we),
    .cfg_re         (cfg_re),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .back_rdata     (back_rdata),
    .back_rhit      (back_rhit),
    .strip_start    (strip_start),
    .win_start      (win_start),
    .win_width      (win_width),
    .resp_valid     (resp_valid),
    .resp_data      (resp_data),
    .resp_busy      (resp_busy),
    .unf_space      (unf_space),
    .morph_space    (morph_space),
    .back_idle      (back_idle),
    .morph_busy     (morph_busy),
    .out_busy       (out_busy),
    .bist_mode      (bist_mode),
    .bist_req_small (bist_req_small),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr[7:0]),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (back_bist_fail)
  );

  // Memory test
  march_bist u_bist (
    .clk_core       (clk_core),
    .gclk_bist      (gclk_bist),
    .rst_n          (rst_sync_n),
    .scan_en        (gate_test_en),
    .cfg_we         (cfg_we),
    .cfg_re         (cfg_re),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .bist_rdata     (bist_rdata),
    .bist_rhit      (bist_rhit),
    .system_idle    (system_idle),
    .bist_busy      (bist_busy),
    .bist_wake      (bist_wake),
    .bist_mode      (bist_mode),
    .bist_req       (bist_req),
    .bist_req_small (bist_req_small),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

endmodule
