// Clock gate cell model

module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  // Hold the enable through the high phase of the clock
  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
