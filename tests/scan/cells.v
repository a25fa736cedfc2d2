// Sequential ASAP7 cells for the scan shift simulation.
`timescale 1ns/1ps

// These replace the platform's sequential models, which evaluate about twenty timing-check gates a
// flop and make the shift three times slower for the same result. Every output changes 10 ps after the
// clock edge, so that a flop behind a deeper clock tree still takes its neighbour's old value.

// SCAN FLOPS
`define SCAN_FLOP(cell) \
module cell (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// FLOPS WITH SET AND CLEAR
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= #0.01 1'b1;
    else if (!SETN) QN <= #0.01 1'b0;
    else QN <= #0.01 ~D;
  end
endmodule

// CLOCK GATES
// The enable latch is open while the clock is low.
`define CLOCK_GATE(cell) \
module cell (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg open; \
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
