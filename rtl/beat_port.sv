// Pixel port registers

module beat_port (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        scan_en,
  input  logic        pix_valid,
  input  logic [53:0] pix_data,
  output logic        pix_ready,
  input  logic        ready_next,
  input  logic        next_kept,
  input  logic        next_discard,
  input  logic        next_starts_strip,
  input  logic        next_write,
  input  logic        next_read,
  output logic        beat_ready,
  output logic        beat_valid,
  output logic [53:0] beat_data,
  output logic        ready_kept,
  output logic        ready_discard,
  output logic        ready_starts_strip,
  output logic        ready_write,
  output logic        ready_read
);

  logic accept;
  logic gclk_decision;
  logic gclk_beat;

  // Register the ready decision
  // beat_ready is a copy of pix_ready for the logic inside, so that the
  // flop on the pin carries no load but the pin.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready  <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      pix_ready  <= ready_next && rst_early_n;
      beat_ready <= ready_next && rst_early_n;
    end
  end

  // Track the presented beat
  // pix_ready rises only from a decision on a beat that was presented in
  // the cycle before, and that beat must hold until it is accepted, so the
  // beat register holds the accepted beat in every accepting cycle.
  assign accept = beat_valid && beat_ready;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pix_valid && !accept;
    end
  end

  // Take the beat when it is first presented
  clock_gate u_gate_beat (
    .clk     (clk_core),
    .en      (pix_valid && !beat_valid),
    .test_en (scan_en),
    .gclk    (gclk_beat)
  );

  always_ff @(posedge gclk_beat or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else begin
      beat_data <= pix_data;
    end
  end

  // Register the decision flags
  clock_gate u_gate_decision (
    .clk     (clk_core),
    .en      (pix_valid),
    .test_en (scan_en),
    .gclk    (gclk_decision)
  );

  always_ff @(posedge gclk_decision or negedge rst_n) begin
    if (!rst_n) begin
      ready_kept         <= 1'b0;
      ready_discard      <= 1'b0;
      ready_starts_strip <= 1'b0;
      ready_write        <= 1'b0;
      ready_read         <= 1'b0;
    end else begin
      ready_kept         <= next_kept;
      ready_discard      <= next_discard;
      ready_starts_strip <= next_starts_strip;
      ready_write        <= next_write;
      ready_read         <= next_read;
    end
  end

endmodule
