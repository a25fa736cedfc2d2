// Simulation model of the ASAP7 clock gate for the unit tests, since Verilator cannot read the platform's.
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  // The enable latch is open while the clock is low.
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
