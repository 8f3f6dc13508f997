// Metal revision

module metal_revision #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  // Draw each bit as a pair of tie cells
  // Both cells are kept and placed side by side, so that a change of the
  // metal layers alone can move the bit's net from one cell to the other.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[i] = REVISION[i] ? high : low;
  end

endmodule
