`timescale 1ns/1ps

module dpd_tb_clocks (
  output logic clk_core,
  output logic clk_obs,
  output logic clk_ring,
  output logic rst_core_n,
  output logic rst_obs_n,
  output logic rst_ring_n
);

  // PERIODS
  // Half periods are whole picoseconds, the bench's time step, and clk_obs uses exactly four core
  // half periods, so the two clocks never drift apart.
  realtime core_period = 0.941176ns;
  realtime core_half;
  realtime obs_half;
  realtime obs_period;
  realtime ring_period = 10.0ns;
  realtime obs_phase;
  realtime ring_phase;

  // The observation link is frequency locked to the transmit clock, so clk_obs runs at exactly four
  // core periods with a phase that only the seed sets. A drifting clock would slide the feedback
  // against the reference by several samples over one capture.
  initial begin
    real period_ns;
    int seed;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = period_ns * 1.0ns;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    core_half = $floor(core_period / 2.0 / 1ps + 0.5) * 1ps;
    core_period = 2 * core_half;
    obs_half = 4 * core_half;
    obs_period = 2 * obs_half;
    obs_phase = ((seed * 7919) % 1000) * obs_period / 1000.0;
    ring_phase = ((seed * 104729) % 1000) * ring_period / 1000.0;
    if ($test$plusargs("obs_phase")) begin
      int phase_permille;
      void'($value$plusargs("obs_phase=%d", phase_permille));
      obs_phase = phase_permille * obs_period / 1000.0;
    end

    // CLOCKS
    clk_core = 1'b0;
    clk_obs = 1'b0;
    clk_ring = 1'b0;
    fork
      forever begin
        #(core_half) clk_core = ~clk_core;
      end
      begin
        #(obs_phase + 0.1ns);
        forever begin
          #(obs_half) clk_obs = ~clk_obs;
        end
      end
      begin
        #(ring_phase + 0.2ns);
        forever begin
          #(ring_period / 2) clk_ring = ~clk_ring;
        end
      end
    join
  end

  // RESETS
  initial begin
    rst_core_n = 1'b0;
    rst_obs_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  // Each reset is driven and released at the falling edge of its own clock.
  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic obs_reset(input int cycles);
    @(negedge clk_obs);
    rst_obs_n = 1'b0;
    repeat (cycles) @(negedge clk_obs);
    rst_obs_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (cycles) @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  // Assert at once, without waiting for an edge, as a reset from elsewhere on the chip would.
  task automatic core_reset_now(input realtime length);
    rst_core_n = 1'b0;
    #(length);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic obs_reset_now(input realtime length);
    rst_obs_n = 1'b0;
    #(length);
    @(negedge clk_obs);
    rst_obs_n = 1'b1;
  endtask

  task automatic ring_reset_now(input realtime length);
    rst_ring_n = 1'b0;
    #(length);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

endmodule
