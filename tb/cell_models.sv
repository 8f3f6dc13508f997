// Kit cell models for simulation

module sg13g2_slgcp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);

  logic enable;

  // capture the enable while the clock is low
  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_mux2_2 (
  input A0,
  input A1,
  input S,
  output X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_tiehi (
  output L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output L_LO
);

  assign L_LO = 1'b0;

endmodule
