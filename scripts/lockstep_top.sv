`timescale 1ns/1ps

// The testbench's dpd_tx: the design and its reference on the same inputs, compared at every output.
module dpd_tx (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_obs,
  input  logic        rst_obs_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic [15:0] bb_i,
  input  logic [15:0] bb_q,
  input  logic        bb_valid,
  output logic        bb_ready,
  input  logic        bb_slot,
  input  logic        bb_slot_tx,

  output logic [7:0]  ser_data,

  input  logic [31:0] obs_data,
  input  logic        obs_valid,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic [15:0] scan_in,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic [15:0] scan_out
);

  // DESIGN
  dpd_tx_design u_design (.*);

  // REFERENCE
  logic        reference_bb_ready;
  logic [7:0]  reference_ser_data;
  logic [7:0]  reference_ring_out_data;
  logic        reference_ring_out_valid;
  logic [15:0] reference_scan_out;

  dpd_tx_reference u_reference (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_obs        (clk_obs),
    .rst_obs_n      (rst_obs_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .bb_i           (bb_i),
    .bb_q           (bb_q),
    .bb_valid       (bb_valid),
    .bb_ready       (reference_bb_ready),
    .bb_slot        (bb_slot),
    .bb_slot_tx     (bb_slot_tx),
    .ser_data       (reference_ser_data),
    .obs_data       (obs_data),
    .obs_valid      (obs_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (reference_ring_out_data),
    .ring_out_valid (reference_ring_out_valid),
    .scan_in        (scan_in),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_out       (reference_scan_out)
  );

  // CYCLE COUNTS
  longint core_cycle = 0;
  longint obs_cycle = 0;
  longint ring_cycle = 0;
  longint checks = 0;

  always @(posedge clk_core) core_cycle++;
  always @(posedge clk_obs) obs_cycle++;
  always @(posedge clk_ring) ring_cycle++;

  // COMPARISON
  logic differ;

  assign differ = {bb_ready, ser_data, ring_out_data, ring_out_valid, scan_out}
                  !== {reference_bb_ready, reference_ser_data, reference_ring_out_data, reference_ring_out_valid,
                       reference_scan_out};

  task automatic report(input string port, input string clock, input logic [15:0] design_value,
                        input logic [15:0] reference_value);
    $display("LOCKSTEP MISMATCH %s at %s cycle %0d (clk_core %0d, clk_obs %0d, clk_ring %0d), %0.3f ns: design 0x%0h, reference 0x%0h",
             port, clock, clock == "clk_ring" ? ring_cycle : clock == "clk_obs" ? obs_cycle : core_cycle,
             core_cycle, obs_cycle, ring_cycle, $realtime, design_value, reference_value);
  endtask

  task automatic compare(input string clock);
    checks++;
    if (!differ) begin
      return;
    end
    if (bb_ready !== reference_bb_ready) report("bb_ready", "clk_core", 16'(bb_ready), 16'(reference_bb_ready));
    if (ser_data !== reference_ser_data) report("ser_data", "clk_core", 16'(ser_data), 16'(reference_ser_data));
    if (scan_out !== reference_scan_out) report("scan_out", "clk_core", scan_out, reference_scan_out);
    if (ring_out_valid !== reference_ring_out_valid) begin
      report("ring_out_valid", "clk_ring", 16'(ring_out_valid), 16'(reference_ring_out_valid));
    end
    if (ring_out_data !== reference_ring_out_data) begin
      report("ring_out_data", "clk_ring", 16'(ring_out_data), 16'(reference_ring_out_data));
    end
    $fatal(1, "LOCKSTEP FAIL: the design's outputs left the reference's, seen after a %s edge", clock);
  endtask

  // Every output is compared 1 ps after each edge of each clock, and 1 ps after any difference
  // appears. Within one time step the two copies may settle in a different order, so only a
  // difference that is still there 1 ps later counts.
  always @(posedge clk_core or negedge clk_core) begin
    #1ps;
    compare("clk_core");
  end

  always @(posedge clk_obs or negedge clk_obs) begin
    #1ps;
    compare("clk_obs");
  end

  always @(posedge clk_ring or negedge clk_ring) begin
    #1ps;
    compare("clk_ring");
  end

  always @(posedge differ) begin
    #1ps;
    compare("output change");
  end

  final begin
    $display("LOCKSTEP compared %0d times over %0d clk_core, %0d clk_obs and %0d clk_ring cycles", checks,
             core_cycle, obs_cycle, ring_cycle);
  end

endmodule
