// Class-code stream

module class_out (
  input  logic        gclk_out,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        scan_en,
  input  logic        s11_valid,
  input  logic [10:0] s11_column,
  input  logic        s11_eol,
  input  logic        s11_marker,
  input  logic        s11_ecc_error,
  input  logic [1:0]  s11_class,
  input  logic        clean_valid,
  input  logic [1:0]  clean_code,
  input  logic [10:0] clean_column,
  input  logic        clean_eol,
  input  logic        clean_eos,
  output logic [4:0]  unf_space,
  output logic [3:0]  clean_space,
  output logic        cls_valid,
  input  logic        cls_ready,
  output logic [31:0] cls_data,
  output logic        class_active
);

  logic        unf_push;
  logic        unf_valid;
  logic [14:0] unf_head;
  logic        clean_head_valid;
  logic [14:0] clean_head;
  logic        take;
  logic        gclk_beat;
  logic        gclk_beat_valid;

  // Queue the unfiltered codes
  // A marker carries no pixel and is left out. The ingress credit keeps
  // the queue from overflowing.
  assign unf_push = s11_valid && !s11_marker;

  sync_fifo #(
    .WIDTH (15),
    .DEPTH (16)
  ) u_unfiltered (
    .clk        (gclk_out),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (unf_push),
    .push_data  ({s11_column, s11_ecc_error, s11_eol, s11_class}),
    .pop        (take && unf_valid),
    .head_valid (unf_valid),
    .head_data  (unf_head),
    .space      (unf_space)
  );

  // Queue the cleaned codes
  sync_fifo #(
    .WIDTH (15),
    .DEPTH (8)
  ) u_cleaned (
    .clk        (gclk_out),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (clean_valid),
    .push_data  ({clean_column, clean_eos, clean_eol, clean_code}),
    .pop        (take && clean_head_valid),
    .head_valid (clean_head_valid),
    .head_data  (clean_head),
    .space      (clean_space)
  );

  // Form a beat from either head or both
  assign take = !cls_valid || cls_ready;

  clock_gate u_gate_beat_valid (
    .clk     (gclk_out),
    .en      ((take && (cls_valid || unf_valid || clean_head_valid)) || !rst_early_n),
    .test_en (scan_en),
    .gclk    (gclk_beat_valid)
  );

  always_ff @(posedge gclk_beat_valid or negedge rst_n) begin
    if (!rst_n) begin
      cls_valid <= 1'b0;
    end else begin
      cls_valid <= (unf_valid || clean_head_valid) && rst_early_n;
    end
  end

  clock_gate u_gate_beat (
    .clk     (gclk_out),
    .en      (take && (unf_valid || clean_head_valid)),
    .test_en (scan_en),
    .gclk    (gclk_beat)
  );

  always_ff @(posedge gclk_beat) begin
    cls_data[15:0]  <= unf_valid ? {unf_head, 1'b1} : 16'd0;
    cls_data[31:16] <= clean_head_valid ? {clean_head, 1'b1} : 16'd0;
  end

  assign class_active = unf_valid || clean_head_valid || cls_valid;

endmodule
