// Tile stream

module tile_out (
  input  logic        gclk_out,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        scan_en,
  input  logic        resp_valid,
  input  logic [63:0] resp_data,
  output logic        resp_busy,
  input  logic        resp_clear,
  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_pop,
  output logic        tile_valid,
  input  logic        tile_ready,
  output logic [63:0] tile_data,
  output logic        stream_active
);

  logic        gclk_response;
  logic        gclk_control;
  logic        gclk_beat;
  logic        resp_held;
  logic        beat_is_resp;
  logic [63:0] response;
  logic        take;
  logic        send_resp;
  logic        send_record;
  logic        resp_leaves;

  // Hold the read response
  clock_gate u_gate_response (
    .clk     (gclk_out),
    .en      (resp_valid),
    .test_en (scan_en),
    .gclk    (gclk_response)
  );

  always_ff @(posedge gclk_response) begin
    response <= resp_data;
  end

  // Choose the next beat
  // The response goes as soon as every record that it must follow has
  // left, ahead of records completed after it arrived.
  assign take = !tile_valid || tile_ready;
  assign send_resp = take && resp_held && resp_clear;
  assign send_record = take && !send_resp && record_valid;
  assign record_pop = send_record;
  assign resp_leaves = tile_valid && tile_ready && beat_is_resp;

  clock_gate u_gate_control (
    .clk     (gclk_out),
    .en      (resp_valid || resp_busy || tile_valid || record_valid || !rst_early_n),
    .test_en (scan_en),
    .gclk    (gclk_control)
  );

  always_ff @(posedge gclk_control or negedge rst_n) begin
    if (!rst_n) begin
      resp_held    <= 1'b0;
      resp_busy    <= 1'b0;
      tile_valid   <= 1'b0;
      beat_is_resp <= 1'b0;
    end else begin
      resp_held <= resp_valid || (resp_held && !send_resp);
      resp_busy <= resp_valid || (resp_busy && !resp_leaves);
      if (!rst_early_n) begin
        tile_valid   <= 1'b0;
      end else if (take) begin
        tile_valid   <= send_resp || send_record;
        beat_is_resp <= send_resp;
      end
    end
  end

  // Load the outgoing beat
  clock_gate u_gate_beat (
    .clk     (gclk_out),
    .en      (send_resp || send_record),
    .test_en (scan_en),
    .gclk    (gclk_beat)
  );

  always_ff @(posedge gclk_beat) begin
    tile_data <= send_resp ? response : record_data;
  end

  assign stream_active = resp_held || tile_valid;

  // Check the single outstanding read
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge gclk_out) disable iff (!rst_n) resp_valid |-> !resp_busy)
    else $error("tile_out: read response pushed while another is held");
  /* verilator lint_on SYNCASYNCNET */

endmodule
