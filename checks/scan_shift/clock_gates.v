// Clock gate models

// Gate with test enable
// The enable latch is open while the clock is low.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// Gate without test enable
module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable;

  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule
