// Lint view of the clock-gate cell
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  assign GCLK = CLK & (GATE | SCE);

endmodule
