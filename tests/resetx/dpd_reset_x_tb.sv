`timescale 1ns/1fs

module dpd_reset_x_tb;

  // CLOCKS
  localparam real CORE_PERIOD = 0.94118;
  localparam real OBS_PERIOD = 3.76471;
  localparam real RING_PERIOD = 10.0;

  logic clk_core = 1'b0;
  logic clk_obs = 1'b0;
  logic clk_ring = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #(OBS_PERIOD / 2) clk_obs = ~clk_obs;
  end

  initial begin
    #1.7;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // DEVICE
  logic        rst_core_n = 1'b1;
  logic        rst_obs_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        bb_ready;
  logic [7:0]  ser_data;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [15:0] scan_out;

  dpd_tx u_dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_obs        (clk_obs),
    .rst_obs_n      (rst_obs_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .bb_i           (16'd0),
    .bb_q           (16'd0),
    .bb_valid       (1'b0),
    .bb_ready       (bb_ready),
    .bb_slot        (1'b0),
    .bb_slot_tx     (1'b0),
    .ser_data       (ser_data),
    .obs_data       (32'd0),
    .obs_valid      (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_in        (16'd0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_out       (scan_out)
  );

  // RESET PULSES
  localparam real CORE_RESET = 1.88;         // minimum low time at each pin
  localparam real OBS_RESET = 7.53;
  localparam real RING_RESET = 20.0;
  localparam int MIN_EDGES = 2;

  int  core_edges;
  int  obs_edges;
  int  ring_edges;
  bit  core_checking;
  bit  ring_checking;
  int  pulse_faults;

  always @(posedge clk_core) if (!rst_core_n) core_edges++;
  always @(posedge clk_obs) if (!rst_obs_n) obs_edges++;
  always @(posedge clk_ring) if (!rst_ring_n) ring_edges++;

  function automatic void pulse_report(string label, string pin, real length, int edges, string clock);
    $display("reset-x %s: %s low %.3f ns across %0d %s edges", label, pin, length, edges, clock);
    if (edges < MIN_EDGES) begin
      $display("reset-x %s: %s covered fewer than %0d edges, the pulse is too short for the test", label, pin, MIN_EDGES);
      pulse_faults++;
    end
  endfunction

  task automatic core_reset(string label);
    core_edges = 0;
    rst_core_n = 1'b0;
    #(CORE_RESET);
    rst_core_n = 1'b1;
    core_checking = 1'b1;
    pulse_report(label, "rst_core_n", CORE_RESET, core_edges, "clk_core");
  endtask

  task automatic obs_reset(string label);
    obs_edges = 0;
    rst_obs_n = 1'b0;
    #(OBS_RESET);
    rst_obs_n = 1'b1;
    pulse_report(label, "rst_obs_n", OBS_RESET, obs_edges, "clk_obs");
  endtask

  task automatic ring_reset(string label);
    ring_edges = 0;
    rst_ring_n = 1'b0;
    #(RING_RESET);
    rst_ring_n = 1'b1;
    ring_checking = 1'b1;
    pulse_report(label, "rst_ring_n", RING_RESET, ring_edges, "clk_ring");
  endtask

  // OUTPUT SAMPLES
  // Each output is sampled at the falling edge of its own clock, halfway between two updates.
  localparam int OUTPUTS = 4;
  localparam int BB_READY = 0;
  localparam int SER_DATA = 1;
  localparam int RING_OUT_VALID = 2;
  localparam int RING_OUT_DATA = 3;
  localparam logic [7:0] IDLE_WORD = 8'h55;

  string      output_name [OUTPUTS] = '{"bb_ready", "ser_data", "ring_out_valid", "ring_out_data"};
  int         samples [OUTPUTS];
  int         misses [OUTPUTS];
  real        first_miss [OUTPUTS];
  logic [7:0] first_value [OUTPUTS];
  logic [7:0] last_value [OUTPUTS];
  int         core_cycles;
  int         ring_cycles;
  int         failures;
  int         checks;

  function automatic void sample(int index, logic [7:0] value, bit good);
    samples[index]++;
    last_value[index] = value;
    if (!good) begin
      if (misses[index] == 0) begin
        first_miss[index] = $realtime;
        first_value[index] = value;
      end
      misses[index]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_checking) begin
      core_cycles++;
      sample(BB_READY, {7'd0, bb_ready}, !$isunknown(bb_ready));
      sample(SER_DATA, ser_data, ser_data === IDLE_WORD);
    end
  end

  // ring_out_data carries a byte only with ring_out_valid high.
  always @(negedge clk_ring) begin
    if (ring_checking) begin
      ring_cycles++;
      sample(RING_OUT_VALID, {7'd0, ring_out_valid}, !$isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        sample(RING_OUT_DATA, ring_out_data, !$isunknown(ring_out_data));
      end
    end
  end

  // REPORT
  function automatic string bit_text(logic [7:0] value);
    return $sformatf("%b", value[0]);
  endfunction

  function automatic string byte_text(logic [7:0] value);
    return $sformatf("0x%h", value);
  endfunction

  function automatic void check_line(string label, int index, string value, bit good, string detail);
    checks++;
    if (!good) begin
      failures++;
    end
    $display("check %-10s %-14s %-4s %-4s %s", label, output_name[index], value, good ? "ok" : "FAIL", detail);
  endfunction

  function automatic string miss_text(int index, string what, int cycles, string clock, string value);
    return $sformatf("%s in %0d of %0d %s cycles, first %s at %.3f ns", what, misses[index], cycles, clock, value,
                     first_miss[index]);
  endfunction

  function automatic void report(string label);
    if (misses[BB_READY] == 0) begin
      check_line(label, BB_READY, bit_text(last_value[BB_READY]), 1'b1,
                 $sformatf("known in %0d of %0d clk_core cycles", samples[BB_READY], core_cycles));
    end else begin
      check_line(label, BB_READY, bit_text(last_value[BB_READY]), 1'b0,
                 miss_text(BB_READY, "unknown", core_cycles, "clk_core", bit_text(first_value[BB_READY])));
    end

    if (misses[SER_DATA] == 0) begin
      check_line(label, SER_DATA, byte_text(last_value[SER_DATA]), 1'b1,
                 $sformatf("idle word in %0d of %0d clk_core cycles", samples[SER_DATA], core_cycles));
    end else begin
      check_line(label, SER_DATA, byte_text(last_value[SER_DATA]), 1'b0,
                 miss_text(SER_DATA, "not the idle word 0x55", core_cycles, "clk_core", byte_text(first_value[SER_DATA])));
    end

    if (misses[RING_OUT_VALID] == 0) begin
      check_line(label, RING_OUT_VALID, bit_text(last_value[RING_OUT_VALID]), 1'b1,
                 $sformatf("known in %0d of %0d clk_ring cycles", samples[RING_OUT_VALID], ring_cycles));
    end else begin
      check_line(label, RING_OUT_VALID, bit_text(last_value[RING_OUT_VALID]), 1'b0,
                 miss_text(RING_OUT_VALID, "unknown", ring_cycles, "clk_ring", bit_text(first_value[RING_OUT_VALID])));
    end

    if (samples[RING_OUT_DATA] == 0) begin
      check_line(label, RING_OUT_DATA, byte_text(ring_out_data), 1'b1,
                 $sformatf("ring_out_valid high in 0 of %0d clk_ring cycles, nothing to qualify", ring_cycles));
    end else if (misses[RING_OUT_DATA] == 0) begin
      check_line(label, RING_OUT_DATA, byte_text(last_value[RING_OUT_DATA]), 1'b1,
                 $sformatf("known in the %0d clk_ring cycles with ring_out_valid high", samples[RING_OUT_DATA]));
    end else begin
      check_line(label, RING_OUT_DATA, byte_text(last_value[RING_OUT_DATA]), 1'b0,
                 miss_text(RING_OUT_DATA, "unknown with ring_out_valid high", samples[RING_OUT_DATA], "clk_ring",
                           byte_text(first_value[RING_OUT_DATA])));
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      misses[i] = 0;
    end
    core_cycles = 0;
    ring_cycles = 0;
  endfunction

  // SEQUENCES
  // The full reset asserts before the first clock edge, so it meets every register unknown.
  // Each domain is then reset alone, and every output is sampled from the full reset's
  // release to the end.
  localparam real SETTLE = 1000.0;          // covers the table init, the drain and the stop

  initial begin
    $display("reset-x control outputs: bb_ready ring_out_valid");
    $display("reset-x idle word: ser_data must be 0x55 from the first cycle after a core reset until a transmit window");
    $display("reset-x qualified data: ring_out_data, only in cycles with ring_out_valid high");
    $display("reset-x not checked: scan_out, the scan chain outputs, defined in scan shift only");
    $display("reset-x clk_obs domain: no output of its own, so its reset alone must leave the others known");

    #(CORE_PERIOD / 10);
    fork
      core_reset("full");
      obs_reset("full");
      ring_reset("full");
    join
    #(SETTLE);
    report("full");

    @(posedge clk_core);
    #(CORE_PERIOD / 10);
    core_reset("core");
    #(SETTLE);
    report("core");

    @(posedge clk_obs);
    #(OBS_PERIOD / 10);
    obs_reset("obs");
    #(SETTLE);
    report("obs");

    @(posedge clk_ring);
    #(RING_PERIOD / 10);
    ring_reset("ring");
    #(SETTLE);
    report("ring");

    $display("reset-x bench done: %0d checks, %0d failed, %0d short pulses", checks, failures, pulse_faults);
    $finish;
  end

  initial begin
    #(20000.0);
    $display("reset-x bench time-out at %.3f ns", $realtime);
    $finish;
  end

endmodule
