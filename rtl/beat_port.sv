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
  input  logic        port_next,
  input  logic        grant_next,
  input  logic        next_kept,
  input  logic        next_discard,
  input  logic        next_starts_strip,
  input  logic        next_write,
  input  logic        next_read,
  output logic        beat_ready,
  output logic        beat_valid,
  output logic        held,
  output logic        spec_take,
  output logic [53:0] beat_data,
  output logic        ready_kept,
  output logic        ready_discard,
  output logic        ready_starts_strip,
  output logic        ready_write,
  output logic        ready_read
);

  logic accept;
  logic spec_ready;
  logic gclk_decision;
  logic gclk_beat;

  // Register the port and go-on decisions
  // beat_ready lets the beat in the register go on. pix_ready opens the
  // port, and spec_ready marks an opening that no decision stands behind,
  // so that the beat taken then is held. The flop on the pin carries no
  // load but the pin.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready  <= 1'b0;
      beat_ready <= 1'b0;
      spec_ready <= 1'b0;
    end else begin
      pix_ready  <= port_next && rst_early_n;
      beat_ready <= ready_next && rst_early_n;
      spec_ready <= grant_next && rst_early_n;
    end
  end

  // Track the beat in the register
  // A decided beat is presented until it is accepted, so the register
  // holds it in every accepting cycle. A beat taken without a decision
  // is held until its own decision lets it go on.
  assign accept = beat_valid && beat_ready;
  assign spec_take = spec_ready && pix_valid;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      held       <= 1'b0;
    end else begin
      beat_valid <= spec_take || (held ? !accept : pix_valid && !accept);
      held       <= spec_take || (held && !accept);
    end
  end

  // Take the beat when it is first presented or taken
  clock_gate u_gate_beat (
    .clk     (clk_core),
    .en      (spec_take || (pix_valid && !beat_valid)),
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
    .en      (pix_valid || held),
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
