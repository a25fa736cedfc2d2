// Shifts a pattern through every scan chain of the dpd_tx netlist and records scan_out each cycle.
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CYCLES = 64;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [15:0] pattern [CYCLES];

  // DESIGN
  // The tester runs every clock port at 100 MHz in shift mode, and the resets stay released.
  dpd_tx dut (
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .clk_obs        (clk),
    .rst_obs_n      (1'b1),
    .clk_ring       (clk),
    .rst_ring_n     (1'b1),
    .bb_i           (16'd0),
    .bb_q           (16'd0),
    .bb_valid       (1'b0),
    .bb_ready       (),
    .bb_slot        (1'b0),
    .bb_slot_tx     (1'b0),
    .ser_data       (),
    .obs_data       (32'd0),
    .obs_valid      (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_in        (scan_in),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_out       (scan_out)
  );

  always #5 clk = ~clk;

  // SHIFT
  // Each cycle scan_out is read and the next bit applied 4 ns before the rising edge.
  initial begin
    string pattern_file;
    string trace_file;
    int    trace;

    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan shift: +pattern= and +trace= are needed");
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan shift: cannot write %s", trace_file);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
      #9;
    end

    $fclose(trace);
    $finish;
  end

endmodule
