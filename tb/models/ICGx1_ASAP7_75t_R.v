// latch-based clock gate, transparent while the clock is low
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open;

  always @(*)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
