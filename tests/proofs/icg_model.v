// formal model of the clock gate cell: a proof without multiclock steps every flip-flop on every cycle,
// so the gated clock is the clock itself
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  assign GCLK = CLK;

endmodule
