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
  input  logic        decide_held,
  input  logic        line_going,
  input  logic        next_kept,
  input  logic        next_discard,
  input  logic        next_starts_strip,
  input  logic        next_write,
  input  logic        next_read,
  output logic        beat_ready,
  output logic        beat_valid,
  output logic        held,
  output logic [53:0] beat_data,
  output logic        ready_kept,
  output logic        ready_discard,
  output logic        ready_starts_strip,
  output logic        ready_write,
  output logic        ready_read
);

  logic accept;
  logic take_now;
  logic capture;
  logic ready_q;
  logic grant;
  logic line_write;
  logic gclk_decision;
  logic gclk_beat;

  // Take a classifier write at once in a window
  // grant opens the window for one cycle. The presented beat is decoded
  // at the pins, so only a write to 0x0010 to 0x008F is ever taken in it.
  assign line_write = pix_data[49:48] == 2'd1 && pix_data[15:8] == 8'd0 && pix_data[7:4] != 4'd0
                   && (!pix_data[7] || pix_data[6:4] == 3'd0);
  assign accept = beat_valid && beat_ready;
  assign take_now = grant && pix_valid && line_write;
  assign pix_ready = ready_q || take_now;

  // Check that a window finds the register free
  // grant is set only behind a write that leaves the register empty or a
  // held write that goes on at the next edge, and never beside ready_q.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk_core) disable iff (!rst_n)
      grant |-> (!beat_valid || (held && accept)) && !ready_q)
    else $error("beat_port: window open while the beat register is busy");
  /* verilator lint_on SYNCASYNCNET */

  // Register the decisions
  // ready_q opens the port for a beat decided at the pins, beat_ready lets
  // the beat in the register go on, and grant opens the window behind a
  // classifier write that goes on, or will go on at the next edge, with
  // the register left free.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      beat_ready <= 1'b0;
      grant      <= 1'b0;
    end else begin
      ready_q    <= ready_next && !decide_held && !take_now && rst_early_n;
      beat_ready <= ready_next && rst_early_n;
      grant      <= ((ready_next && (decide_held || take_now)) || (line_going && !capture)) && rst_early_n;
    end
  end

  // Track the beat in the register
  // A beat decided at the pins is presented until it is accepted, so the
  // register holds it in the accepting cycle. A beat taken in a window is
  // held until its own decision lets it go on. The beat at the pins is new
  // while the register is empty or holds a taken beat.
  assign capture = pix_valid && (!beat_valid || (held && accept));

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      held       <= 1'b0;
    end else begin
      beat_valid <= capture || (held && !accept) || (beat_valid && !held && pix_valid && !accept);
      held       <= take_now || (held && !accept);
    end
  end

  // Take the beat when it is first presented or taken
  clock_gate u_gate_beat (
    .clk     (clk_core),
    .en      (capture),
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
