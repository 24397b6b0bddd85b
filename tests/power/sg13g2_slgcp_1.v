// Clock gate cell, whose Liberty function is a state table that the Liberty
// reader does not turn into logic
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  reg enable;

  always_latch begin
    if (!CLK) enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
