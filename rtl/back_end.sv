// Back end

module back_end (
  input  logic        clk_core,
  input  logic        gclk_morph,
  input  logic        gclk_out,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        scan_en,
  input  logic        s11_valid,
  input  logic [16:0] s11_sb,
  input  logic [1:0]  s11_class,
  output logic        cls_valid,
  input  logic        cls_ready,
  output logic [31:0] cls_data,
  output logic        tile_valid,
  input  logic        tile_ready,
  output logic [63:0] tile_data,
  input  logic        cfg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        cfg_re,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] back_rdata,
  output logic        back_rhit,
  input  logic        strip_start,
  input  logic [10:0] win_start,
  input  logic [11:0] win_width,
  input  logic        resp_valid,
  input  logic [63:0] resp_data,
  output logic        resp_busy,
  output logic [4:0]  unf_space,
  output logic [4:0]  morph_space,
  output logic        back_idle,
  output logic        morph_busy,
  output logic        out_busy,
  input  logic        bist_mode,
  input  logic        bist_req_small,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  logic [31:0] morph_rdata;
  logic        morph_rhit;
  logic [31:0] tile_rdata;
  logic        tile_rhit;
  logic [3:0]  clean_space;
  logic [31:0] tile_pending;
  logic        clean_valid;
  logic [1:0]  clean_code;
  logic [10:0] clean_column;
  logic        clean_eol;
  logic        clean_eos;
  logic        clean_last_row;
  logic        record_valid;
  logic [63:0] record_data;
  logic        record_pop;
  logic        resp_clear;
  logic        morph_active;
  logic        class_active;
  logic        tile_waiting;
  logic        tile_active;
  logic        stream_active;

  // Morphology
  morphology u_morph (
    .clk_core       (clk_core),
    .gclk_morph     (gclk_morph),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s11_valid      (s11_valid),
    .s11_flags      (s11_sb[15:11]),
    .s11_class      (s11_class),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata[3:1]),
    .morph_rdata    (morph_rdata),
    .morph_rhit     (morph_rhit),
    .strip_start    (strip_start),
    .win_start      (win_start),
    .win_width      (win_width),
    .clean_space    (clean_space),
    .tile_pending   (tile_pending),
    .morph_space    (morph_space),
    .clean_valid    (clean_valid),
    .clean_code     (clean_code),
    .clean_column   (clean_column),
    .clean_eol      (clean_eol),
    .clean_eos      (clean_eos),
    .clean_last_row (clean_last_row),
    .morph_active   (morph_active),
    .bist_mode      (bist_mode),
    .bist_req_small (bist_req_small),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // Tile statistics
  tile_stats u_tiles (
    .clk_core       (clk_core),
    .gclk_out       (gclk_out),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata[7:0]),
    .tile_rdata     (tile_rdata),
    .tile_rhit      (tile_rhit),
    .strip_start    (strip_start),
    .clean_valid    (clean_valid),
    .clean_dilated  (clean_code[0]),
    .clean_column   (clean_column),
    .clean_eol      (clean_eol),
    .clean_eos      (clean_eos),
    .clean_last_row (clean_last_row),
    .tile_pending   (tile_pending),
    .resp_valid     (resp_valid),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_pop     (record_pop),
    .resp_clear     (resp_clear),
    .tile_waiting   (tile_waiting),
    .tile_active    (tile_active)
  );

  // Class-code stream
  class_out u_class_out (
    .gclk_out      (gclk_out),
    .rst_n         (rst_n),
    .rst_early_n   (rst_early_n),
    .scan_en       (scan_en),
    .s11_valid     (s11_valid),
    .s11_column    (s11_sb[10:0]),
    .s11_eol       (s11_sb[12]),
    .s11_marker    (s11_sb[15]),
    .s11_ecc_error (s11_sb[16]),
    .s11_class     (s11_class),
    .clean_valid   (clean_valid),
    .clean_code    (clean_code),
    .clean_column  (clean_column),
    .clean_eol     (clean_eol),
    .clean_eos     (clean_eos),
    .unf_space     (unf_space),
    .clean_space   (clean_space),
    .cls_valid     (cls_valid),
    .cls_ready     (cls_ready),
    .cls_data      (cls_data),
    .class_active  (class_active)
  );

  // Tile stream
  tile_out u_tile_out (
    .gclk_out      (gclk_out),
    .rst_n         (rst_n),
    .rst_early_n   (rst_early_n),
    .scan_en       (scan_en),
    .resp_valid    (resp_valid),
    .resp_data     (resp_data),
    .resp_busy     (resp_busy),
    .resp_clear    (resp_clear),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_pop    (record_pop),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_data     (tile_data),
    .stream_active (stream_active)
  );

  // Answer register reads
  // The reply is not qualified by cfg_re, because the ingress samples it
  // in the following cycle.
  assign back_rdata = morph_rdata | tile_rdata;
  assign back_rhit  = morph_rhit || tile_rhit;

  // Register the wake and idle state
  // These flops run on the always-on clock to follow the gated branches
  // while those are stopped. An arrival at the next edge counts as busy,
  // because the state it creates needs the following edges.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      morph_busy <= 1'b0;
      out_busy   <= 1'b0;
      back_idle  <= 1'b1;
    end else begin
      morph_busy <= morph_active || s11_valid;
      out_busy   <= class_active || tile_active || stream_active || clean_valid || s11_valid || resp_valid;
      back_idle  <= !(morph_active || s11_valid || tile_waiting);
    end
  end

endmodule
