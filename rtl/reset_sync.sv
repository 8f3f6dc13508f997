// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_sync_n
);

  logic [3:0] sync_q;

  // Sample rst_n in two stages, then delay it two more
  // No stage has an asynchronous reset because the block must enter reset
  // on a clock edge as well as leave it on one. The second stage takes the
  // handshake outputs low and opens every clock gate two edges before the
  // fourth resets the block, so no transfer meets the reset.
  always_ff @(posedge clk) begin
    sync_q[0] <= rst_n;
    sync_q[1] <= sync_q[0];
    sync_q[2] <= sync_q[1];
    sync_q[3] <= sync_q[2];
  end

  // Bypass in scan mode
  // A kit mux cell keeps synthesis from building the choice out of gates,
  // which could glitch on the reset net.
  sg13g2_mux2_2 u_bypass (
    .A0 (sync_q[3]),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

  sg13g2_mux2_2 u_bypass_early (
    .A0 (sync_q[1]),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_early_n)
  );

endmodule
