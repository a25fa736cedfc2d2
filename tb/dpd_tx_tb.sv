`timescale 1ns/1ps

module dpd_tx_tb;

  import dpd_tx_pkg::*;
  import dpd_tb_arith_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_LOOP_DELAY = 16'h0003;
  localparam logic [15:0] REG_PASS_ERROR = 16'h0004;
  localparam logic [15:0] REG_COUNTS = 16'h0005;
  localparam logic [15:0] REG_TABLE = 16'h1000;
  localparam logic [15:0] REG_REF_CAPTURE = 16'h2000;
  localparam logic [15:0] REG_FB_CAPTURE = 16'h2400;
  localparam logic [31:0] ID_VALUE = 32'hD7D0_0100;

  localparam int ST_INIT_DONE = 0;
  localparam int ST_PD_ACTIVE = 1;
  localparam int ST_TABLE_ROLE = 2;
  localparam int ST_UPDATE_READY = 3;
  localparam int ST_PASS_RUNNING = 4;
  localparam int ST_CAPTURE_RUNNING = 5;
  localparam int ST_GATES_OPEN = 6;
  localparam int ST_UNDERRUN = 7;

  localparam logic [3:0] OK = 4'd0;
  localparam logic [3:0] BUSY = 4'd1;
  localparam logic [3:0] ERROR = 4'd2;

  // SPECIFICATION FIGURES
  localparam int CORE_RESET_CYCLES = 2;       // minimum reset lengths, in edges of each reset's clock
  localparam int OBS_RESET_CYCLES = 2;
  localparam int RING_RESET_CYCLES = 2;
  localparam int RING_RESET_DELAYS [6] = '{0, 12, 24, 36, 60, 120};
  localparam int RESET_SYNC_EDGES = 2;        // rst_core_n release to the first edge out of reset
  localparam int GUARD_CYCLES = 8;            // window shift after a strobe
  localparam int RING_TIMEOUT_CYCLES = 1024;  // node time-out of a core access, clk_ring cycles
  localparam int PA_LOOP_DELAY = 400;         // samples from the predistorter output to obs_data
  // The tracker pushes a sample about 6 samples before the predistorter puts it out (skid buffer and
  // the 19-cycle predistorter latency), and the request takes 2 to 3 obs edges to start the feedback
  // count, so the register is set 9 below the PA loop delay for captures in line.
  localparam int LOOP_DELAY_OFFSET = 5;

  // DESIGN PORTS
  logic        clk_core;
  logic        clk_obs;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_obs_n;
  logic        rst_ring_n;
  logic [15:0] bb_i;
  logic [15:0] bb_q;
  logic        bb_valid;
  logic        bb_ready;
  logic        bb_slot;
  logic        bb_slot_tx;
  logic [7:0]  ser_data;
  logic [31:0] obs_data;
  logic        obs_valid;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [15:0] scan_in;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_out;

  assign scan_in = '0;
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;

  // BENCH UNITS
  dpd_tb_clocks u_clocks (
    .clk_core   (clk_core),
    .clk_obs    (clk_obs),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_obs_n  (rst_obs_n),
    .rst_ring_n (rst_ring_n)
  );

  dpd_tb_deframer u_deframer (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .bb_ready   (bb_ready),
    .bb_i       (bb_i),
    .bb_q       (bb_q),
    .bb_valid   (bb_valid),
    .bb_slot    (bb_slot),
    .bb_slot_tx (bb_slot_tx)
  );

  dpd_tb_observer u_observer (
    .clk_core   (clk_core),
    .clk_obs    (clk_obs),
    .rst_obs_n  (rst_obs_n),
    .obs_data   (obs_data),
    .obs_valid  (obs_valid)
  );

  dpd_tb_ring_master u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  dpd_tb_chain_check u_chain (
    .clk_core (clk_core),
    .ser_data (ser_data),
    .bb_ready (bb_ready)
  );

  dpd_tb_adapt_ref u_reference ();

  // DESIGN
  dpd_tx dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_obs        (clk_obs),
    .rst_obs_n      (rst_obs_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .bb_i           (bb_i),
    .bb_q           (bb_q),
    .bb_valid       (bb_valid),
    .bb_ready       (bb_ready),
    .bb_slot        (bb_slot),
    .bb_slot_tx     (bb_slot_tx),
    .ser_data       (ser_data),
    .obs_data       (obs_data),
    .obs_valid      (obs_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_in        (scan_in),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  string   test_name;
  int      seed;
  int      failures;
  longint  release_edge;                      // edge at which rst_core_n is first seen high
  longint  origin;                            // edge that ends model cycle 0, the first out of reset
  bit      chain_required;
  bit      trace_ring = $test$plusargs("trace_ring");
  bit      rst_core_n_force;                  // the bench holds rst_core_n itself
  realtime core_period;

  // FAILURES
  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s", message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void expect_word(input logic [31:0] seen, input logic [31:0] wanted, input string what);
    if (seen !== wanted) begin
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, seen, wanted));
    end
  endfunction

  // RING ACCESS
  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input logic [3:0] wanted = OK);
    logic [3:0] status;
    u_ring.read(address, status, data);
    if (trace_ring) begin
      $display("NOTE %0.3f us read 0x%04h status %0d data 0x%08h", $realtime / 1.0us, address, status, data);
    end
    if (status !== wanted) begin
      fail($sformatf("read of 0x%04h answered status %0d, expected %0d", address, status, wanted));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] wanted = OK);
    logic [3:0] status;
    u_ring.write(address, data, status);
    if (status !== wanted) begin
      fail($sformatf("write of 0x%04h answered status %0d, expected %0d", address, status, wanted));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Polls STATUS until the bit has the value, or fails after the limit in microseconds.
  task automatic wait_status(input int index, input bit value, input real limit_us, input string what);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_us * 1.0us;
    read_status(status);
    while (status[index] !== value && $realtime < deadline) begin
      read_status(status);
    end
    if (status[index] !== value) begin
      fail($sformatf("%s: STATUS bit %0d did not reach %0d within %0.1f us (STATUS 0x%08h)", what, index,
                     value, limit_us, status));
    end
  endtask

  function automatic logic [15:0] table_address(input bit shadow, input int tap, input int entry);
    return REG_TABLE + 16'(shadow) * 16'h0400 + 16'(tap) * 16'h0100 + 16'(entry);
  endfunction

  // CORE CYCLES
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic longint now_edge();
    return u_deframer.cycle;
  endfunction

  task automatic wait_model_cycle(input longint model_cycle);
    while (u_deframer.cycle < origin + model_cycle) begin
      @(negedge clk_core);
    end
  endtask

  // BOOT
  // Releases ring and obs first, then the core. A case's schedule counts from the first cycle out of
  // reset, so it is loaded at the release.
  task automatic reset_all(input int core_cycles_low, input string schedule = "");
    fork
      u_clocks.ring_reset(RING_RESET_CYCLES);
      u_clocks.obs_reset(OBS_RESET_CYCLES);
      begin
        u_clocks.core_reset(core_cycles_low);
        release_edge = u_deframer.cycle;
        origin = release_edge + RESET_SYNC_EDGES;
        if (schedule != "") begin
          load_schedule(schedule);
        end
        if (u_chain.loaded) begin
          u_chain.start(origin);
        end
      end
    join
  endtask

  task automatic boot(input string schedule = "");
    logic [31:0] data;
    reset_all(CORE_RESET_CYCLES + 8, schedule);
    u_ring.idle(4);
    reg_read(REG_ID, data);
    expect_word(data, ID_VALUE, "ID");
    wait_status(ST_INIT_DONE, 1'b1, 20.0, "table init after reset");
    $display("NOTE boot done at %0.3f us, model cycle %0d", $realtime / 1.0us, u_deframer.cycle - origin);
  endtask

  // VECTORS
  // Data files hold one hexadecimal word a line after a comment line.
  logic [63:0] file_words [$];

  task automatic read_words(input string path, output bit found);
    int handle;
    string line;
    file_words.delete();
    handle = $fopen(path, "r");
    found = handle != 0;
    if (!found) begin
      return;
    end
    while ($fgets(line, handle) > 0) begin
      logic [63:0] word;
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", word) == 1) begin
        file_words.push_back(word);
      end
    end
    $fclose(handle);
  endtask

  // A missing file fails the run: the check that needs it is not skipped.
  task automatic load_case(input string name);
    logic [31:0] words [$];
    bit found;
    read_words({"tests/cases/", name, "_bb.hex"}, found);
    if (!found) begin
      fail($sformatf("no input vectors for case %s", name));
    end
    foreach (file_words[k]) begin
      words.push_back(file_words[k][31:0]);
    end
    u_deframer.load(words);
    read_words({"tests/cases/", name, "_ports.hex"}, found);
    if (!found) begin
      fail($sformatf("no chain model vectors for case %s: ser_data is not checked", name));
    end
    u_chain.load(file_words);
  endtask

  // Schedule entries are {type[3:0], value[3:0], model cycle[23:0]}, type 1 a strobe, 2 the supply,
  // 3 the deframer's pacing.
  task automatic load_schedule(input string name);
    bit found;
    read_words({"tests/cases/", name, "_schedule.hex"}, found);
    if (!found) begin
      fail($sformatf("no schedule for case %s", name));
    end
    foreach (file_words[k]) begin
      longint at;
      at = origin + longint'(file_words[k][23:0]);
      case (file_words[k][31:28])
        4'd1: u_deframer.strobe_at(at, file_words[k][24]);
        4'd2: u_deframer.supply_at(at, file_words[k][24]);
        4'd3: u_deframer.paced = file_words[k][24];
        default: fail($sformatf("unknown schedule entry 0x%08h", file_words[k][31:0]));
      endcase
    end
  endtask

  // TRANSMIT TRACKER
  // Follows the ingress and the predistorter sample by sample, so that tracker_z is the z stream of
  // the design and the PA answers it. A sample with x_valid in running cycle T reads its gains in
  // T + 8, which is also where a swap takes effect.
  localparam int GAIN_READ_CYCLE = 8;

  typedef struct {
    longint  due;
    sample_t history [3];
  } pending_t;

  logic [31:0] mirror_active [3][256];
  logic [31:0] mirror_next [3][256];          // tables after the pending swap
  bit          mirror_bypass;
  longint      swap_strobe;                   // model cycle of the strobe that swaps, or -1
  longint      swap_from;                     // running cycle from which the new role holds
  longint      run_count;                     // cycles that the tbl region has run since reset
  sample_t     x_register;
  sample_t     x_history [3];
  pending_t    pending [$];
  sample_t     tracker_z [$];                 // same index as the PA delay line
  sample_t     tracker_x [$];
  longint      sent_fifo [$];                 // z samples not yet put on the PA line

  task automatic mirror_init();
    for (int e = 0; e < 256; e++) begin
      mirror_active[0][e] = {GAIN_UNITY, 16'h0000};
      mirror_active[1][e] = 32'h0;
      mirror_active[2][e] = 32'h0;
    end
    mirror_bypass = 1'b0;
  endtask

  function automatic void tracker_reset();
    run_count = 0;
    x_register = '0;
    x_history = '{default: '0};
    pending.delete();
    sent_fifo.delete();
    swap_strobe = -1;
    swap_from = -1;
    u_deframer.accepted_samples.delete();
  endfunction

  initial begin
    mirror_init();
    tracker_reset();
  end

  always @(negedge clk_core) begin
    longint model_cycle;
    model_cycle = u_deframer.cycle - origin;
    if (rst_core_n === 1'b0) begin
      tracker_reset();
    end else if (model_cycle >= 0 && u_chain.gates_open(model_cycle)) begin
      int phase;
      phase = int'(run_count % 4);

      // swap at the end of the first phase 3 cycle that sees the request
      if (swap_strobe >= 0 && swap_from < 0 && phase == 3 && model_cycle >= swap_strobe + 2) begin
        swap_from = run_count + 1;
      end

      if (phase == 0) begin
        pending_t entry;
        x_history[2] = x_history[1];
        x_history[1] = x_history[0];
        x_history[0] = x_register;
        entry.due = run_count + GAIN_READ_CYCLE;
        entry.history = x_history;
        pending.push_back(entry);
        tracker_x.push_back(x_register);
      end
      if (phase == 3) begin
        x_register = '0;
        if (u_deframer.accepted_samples.size() > 0) begin
          x_register = word_sample(u_deframer.accepted_samples.pop_front());
        end
      end

      while (pending.size() > 0 && pending[0].due <= run_count) begin
        pending_t entry;
        logic [31:0] gains [3];
        sample_t z;
        entry = pending.pop_front();
        if (swap_from >= 0 && entry.due >= swap_from) begin
          mirror_active = mirror_next;
          swap_strobe = -1;
          swap_from = -1;
        end
        for (int m = 0; m < 3; m++) begin
          gains[m] = mirror_active[m][magnitude_index(entry.history[m])];
        end
        z = mirror_bypass ? entry.history[0] : predistort(entry.history, gains);
        tracker_z.push_back(z);
        sent_fifo.push_back(tracker_z.size() - 1);
      end
      run_count++;
    end

    // one entry of the PA line every sample period of real time
    if (((u_deframer.cycle - origin) & 3) == 0) begin
      if (sent_fifo.size() > 0) begin
        longint index;
        index = sent_fifo.pop_front();
        u_observer.push(tracker_z[index], index);
      end else begin
        u_observer.push('0, -1);
      end
    end
  end

  // PORT CHECKS
  // Resets change at falling edges, so the rising edge sees bb_ready settled.
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0 && bb_ready !== 1'b0) begin
      fail("bb_ready high while rst_core_n is low");
    end
  end

  always @(rst_core_n) begin
    if (rst_core_n === 1'b0) begin
      #1ps;
      if (bb_ready !== 1'b0) begin
        fail("bb_ready did not fall at once with rst_core_n");
      end
    end
  end

  // TESTS
  `include "tb/dpd_tb_tests.svh"

  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = 2000.0;
    end
    #(limit_us * 1.0us);
    $display("BENCH FAIL watchdog after %0.1f us in test %s", limit_us, test_name);
    $finish;
  end

  // MAIN
  initial begin
    failures = 0;
    chain_required = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("NOTE test %s seed %0d adaptation lanes %0d", test_name, seed, ADAPT_LANES);

    case (test_name)
      "workload":   test_workload();
      "rxslot":     test_rxslot();
      "slots":      test_slots();
      "resets":     test_resets();
      "resetsweep": test_reset_sweep();
      "ring":       test_ring();
      "fullscale":  test_fullscale();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (u_ring.errors != 0) begin
      fail($sformatf("%0d ring protocol errors", u_ring.errors));
    end
    if (u_deframer.ready_in_reset != 0) begin
      fail($sformatf("bb_ready high in %0d cycles of core reset", u_deframer.ready_in_reset));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in test %s", failures, test_name);
    end
    $finish;
  end

endmodule
