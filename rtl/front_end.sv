// Front end

module front_end #(
  parameter int HIDDEN_UNITS = 6
) (
  input  logic        clk_core,
  input  logic        gclk_cal,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        scan_en,
  input  logic        pix_valid,
  input  logic [53:0] pix_data,
  output logic        pix_ready,
  output logic        s3_valid,
  output logic [16:0] s3_sb,
  output logic [47:0] s3_cal,
  output logic        cfg_we,
  output logic        cfg_line,
  output logic        cfg_re,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata_in,
  input  logic        cfg_rhit_in,
  output logic        resp_valid,
  output logic [63:0] resp_data,
  input  logic        resp_busy,
  output logic        strip_start,
  output logic [10:0] win_start,
  output logic [11:0] win_width,
  input  logic [4:0]  unf_space,
  input  logic [4:0]  morph_space,
  input  logic        back_idle,
  input  logic [7:0]  metal_revision,
  input  logic        bist_busy,
  output logic        front_idle,
  output logic        wake_cal,
  output logic        wake_cls,
  output logic        wake_back,
  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail
);

  // Pipeline entry
  logic        s0_valid;
  logic        s0_pixel;
  logic [16:0] s0_sb;
  logic [47:0] s0_bands;
  logic        s1_valid;
  logic        s2_valid;

  // Prefetch handshake
  logic        bank_beat;
  logic        pixel_accept;
  logic        head_valid;
  logic        head_ready;
  logic [10:0] head_column;
  logic        sequencer_request;
  logic        config_busy;
  logic        memory_busy;
  logic        beat_hold;
  logic        refetch;
  logic [10:0] refetch_column;
  logic [10:0] refetch_next;
  logic [10:0] expect_column;
  logic [10:0] expect_next;
  logic [10:0] line_start;
  logic [11:0] line_end;
  logic        ingress_busy;

  // Coefficients
  logic [55:0] coef_a;
  logic [55:0] coef_b;
  logic        coef_double;
  logic [31:0] coef_rdata;
  logic        coef_rhit;

  // Bank ports
  logic        bank_req_a;
  logic        bank_req_b;
  logic        bank_we;
  logic [10:0] bank_column;
  logic [63:0] bank_wdata;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [55:0] data_a;
  logic [55:0] data_b;
  logic        single_a;
  logic        single_b;
  logic        double_a;
  logic        double_b;
  logic        unused_word_valid_a;
  logic        unused_word_valid_b;

  // Decode beats
  ingress #(
    .HIDDEN_UNITS (HIDDEN_UNITS)
  ) u_ingress (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .rst_early_n       (rst_early_n),
    .scan_en           (scan_en),
    .pix_valid         (pix_valid),
    .pix_data          (pix_data),
    .pix_ready         (pix_ready),
    .bank_beat         (bank_beat),
    .s0_valid          (s0_valid),
    .s0_pixel          (s0_pixel),
    .s0_sb             (s0_sb),
    .s0_bands          (s0_bands),
    .pixel_accept      (pixel_accept),
    .head_valid        (head_valid),
    .head_ready        (head_ready),
    .head_column       (head_column),
    .sequencer_request (sequencer_request),
    .config_busy       (config_busy),
    .memory_busy       (memory_busy),
    .beat_hold         (beat_hold),
    .refetch           (refetch),
    .refetch_column    (refetch_column),
    .refetch_next      (refetch_next),
    .expect_column     (expect_column),
    .expect_next       (expect_next),
    .line_start        (line_start),
    .line_end          (line_end),
    .cfg_we            (cfg_we),
    .cfg_line          (cfg_line),
    .cfg_re            (cfg_re),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata_in | coef_rdata),
    .cfg_rhit          (cfg_rhit_in || coef_rhit),
    .resp_valid        (resp_valid),
    .resp_data         (resp_data),
    .resp_busy         (resp_busy),
    .strip_start       (strip_start),
    .win_start         (win_start),
    .win_width         (win_width),
    .unf_space         (unf_space),
    .morph_space       (morph_space),
    .back_idle         (back_idle),
    .metal_revision    (metal_revision),
    .bist_busy         (bist_busy),
    .front_idle        (front_idle),
    .busy              (ingress_busy),
    .wake_cls          (wake_cls),
    .wake_back         (wake_back)
  );

  // Read the coefficients ahead
  coef_prefetch u_prefetch (
    .clk_core          (clk_core),
    .gclk_cal          (gclk_cal),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pixel_accept      (pixel_accept),
    .s0_pixel          (s0_pixel),
    .bank_beat         (bank_beat),
    .refetch           (refetch),
    .refetch_column    (refetch_column),
    .refetch_next      (refetch_next),
    .expect_column     (expect_column),
    .expect_next       (expect_next),
    .line_start        (line_start),
    .line_end          (line_end),
    .head_valid        (head_valid),
    .head_ready        (head_ready),
    .head_column       (head_column),
    .sequencer_request (sequencer_request),
    .config_busy       (config_busy),
    .memory_busy       (memory_busy),
    .beat_hold         (beat_hold),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (coef_rdata),
    .cfg_rhit          (coef_rhit),
    .bist_busy         (bist_busy),
    .coef_a            (coef_a),
    .coef_b            (coef_b),
    .coef_double       (coef_double),
    .bank_req_a        (bank_req_a),
    .bank_req_b        (bank_req_b),
    .bank_we           (bank_we),
    .bank_column       (bank_column),
    .bank_wdata        (bank_wdata),
    .word_a            (word_a),
    .data_a            (data_a),
    .single_a          (single_a),
    .double_a          (double_a),
    .word_b            (word_b),
    .data_b            (data_b),
    .single_b          (single_b),
    .double_b          (double_b)
  );

  // Hold bands 0 and 1 in bank A
  coef_bank u_bank_a (
    .clk          (gclk_cal),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req          (bank_req_a),
    .we           (bank_we),
    .column       (bank_column),
    .wdata        (bank_wdata),
    .word         (word_a),
    .word_valid   (unused_word_valid_a),
    .data         (data_a),
    .single_error (single_a),
    .double_error (double_a),
    .bist_mode    (bist_mode),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3:0])
  );

  // Hold bands 2 and 3 in bank B
  coef_bank u_bank_b (
    .clk          (gclk_cal),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req          (bank_req_b),
    .we           (bank_we),
    .column       (bank_column),
    .wdata        (bank_wdata),
    .word         (word_b),
    .word_valid   (unused_word_valid_b),
    .data         (data_b),
    .single_error (single_b),
    .double_error (double_b),
    .bist_mode    (bist_mode),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7:4])
  );

  // Calibrate the bands
  calibration u_calibration (
    .clk         (gclk_cal),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .s0_valid    (s0_valid),
    .s0_sb       (s0_sb),
    .s0_bands    (s0_bands),
    .coef_a      (coef_a),
    .coef_b      (coef_b),
    .coef_double (coef_double),
    .s1_valid    (s1_valid),
    .s2_valid    (s2_valid),
    .s3_valid    (s3_valid),
    .s3_sb       (s3_sb),
    .s3_cal      (s3_cal)
  );

  // Wake the calibration branch two edges ahead
  // A presented beat can be accepted two edges later, and its read-ahead
  // request is registered by the bank wrappers at that edge. This is the one
  // path from pix_valid beyond the port registers, and it ends in the root
  // enable beside the clock entry at the west edge.
  assign wake_cal = pix_valid || ingress_busy || s1_valid || s2_valid || config_busy || bist_busy;

endmodule
