// Clock control

module clock_ctrl (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic wake_cal,
  input  logic wake_cls,
  input  logic wake_morph,
  input  logic wake_out,
  input  logic wake_bist,
  output logic clk_core,
  output logic gclk_cal,
  output logic gclk_cls,
  output logic gclk_morph,
  output logic gclk_out,
  output logic gclk_bist,
  output logic rst_early_n,
  output logic rst_sync_n,
  output logic gate_test_en
);

  logic en_cal_q;
  logic en_cls_q;
  logic en_morph_q;
  logic en_out_q;
  logic en_bist_q;

  // Select the scan clock in test mode
  clock_mux u_clock_mux (
    .clk0 (clk),
    .clk1 (scan_clk),
    .sel  (test_mode),
    .clk  (clk_core)
  );

  // Synchronize reset
  reset_sync u_reset_sync (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (rst_early_n),
    .rst_sync_n  (rst_sync_n)
  );

  // Open every clock gate in scan shift and in reset
  // Gated registers then see clock edges while the reset is asserted, so
  // each reaches its reset state on an edge as well as asynchronously.
  assign gate_test_en = scan_en || !rst_early_n;

  // Register root enables
  // Each flop drives its gate with no logic in between, so the wake
  // inputs get the whole cycle to arrive from the far side of the die.
  always_ff @(posedge clk_core or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      en_cal_q   <= 1'b0;
      en_cls_q   <= 1'b0;
      en_morph_q <= 1'b0;
      en_out_q   <= 1'b0;
      en_bist_q  <= 1'b0;
    end else begin
      en_cal_q   <= wake_cal;
      en_cls_q   <= wake_cls;
      en_morph_q <= wake_morph;
      en_out_q   <= wake_out;
      en_bist_q  <= wake_bist;
    end
  end

  // Root gates
  clock_gate u_root_cal (
    .clk     (clk_core),
    .en      (en_cal_q),
    .test_en (gate_test_en),
    .gclk    (gclk_cal)
  );

  clock_gate u_root_cls (
    .clk     (clk_core),
    .en      (en_cls_q),
    .test_en (gate_test_en),
    .gclk    (gclk_cls)
  );

  clock_gate u_root_morph (
    .clk     (clk_core),
    .en      (en_morph_q),
    .test_en (gate_test_en),
    .gclk    (gclk_morph)
  );

  clock_gate u_root_out (
    .clk     (clk_core),
    .en      (en_out_q),
    .test_en (gate_test_en),
    .gclk    (gclk_out)
  );

  clock_gate u_root_bist (
    .clk     (clk_core),
    .en      (en_bist_q),
    .test_en (gate_test_en),
    .gclk    (gclk_bist)
  );

endmodule
