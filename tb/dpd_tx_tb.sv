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
  localparam logic [31:0] ID_VALUE = 32'hD7D0_0101;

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
  localparam int RING_TIMEOUT_CYCLES = 1024;  // node time-out of a core access, clk_ring cycles
  localparam int PA_LOOP_DELAY = 400;         // samples from the predistorter output to obs_data
  // The feedback count starts two or three obs edges after the request, close to the reference's
  // first sample, and the sample phases then leave the captures -1, 0 or +1 apart with the register
  // one below the PA delay.
  localparam int LOOP_DELAY_OFFSET = 1;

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
    .bb_ready   (bb_ready),
    .bb_i       (bb_i),
    .bb_q       (bb_q),
    .bb_valid   (bb_valid),
    .bb_slot    (bb_slot),
    .bb_slot_tx (bb_slot_tx)
  );

  dpd_tb_observer u_observer (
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

  dpd_tb_invert u_invert (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ser_data   (ser_data)
  );

  dpd_tb_sequencer u_sequencer (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .bb_slot    (bb_slot),
    .bb_slot_tx (bb_slot_tx),
    .cycle      (u_deframer.cycle),
    .origin     (origin)
  );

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
  bit      trace_ring = $test$plusargs("trace_ring");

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

  task automatic wait_model_cycle(input longint model_cycle);
    while (u_deframer.cycle < origin + model_cycle) begin
      @(negedge clk_core);
    end
  endtask

  // BOOT
  // Releases ring and obs first, then the core. A case's schedule counts from the first cycle out of
  // reset, so it is loaded at the release.
  task automatic reset_all(input int core_cycles_low, input string schedule = "");
    load_slot_timing();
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
  task automatic load_slot_timing();
    bit found;
    read_words("tests/cases/slot_timing.hex", found);
    if (!found || file_words.size() != 3) begin
      fail("no slot timing from the chain model");
      return;
    end
    u_sequencer.guard = int'(file_words[0]);
    u_sequencer.drain_cycles = int'(file_words[1]);
    u_sequencer.init_cycles = int'(file_words[2]);
  endtask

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
  localparam int SEND_DELAY_CYCLES = 11;      // gain read to z_valid, the rest of the chain is a constant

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
    if (u_chain.active && model_cycle >= 0 && model_cycle < u_chain.length && model_cycle <= u_chain.stop_cycle
        && u_sequencer.gates != u_chain.gates_open(model_cycle)) begin
      fail($sformatf("bench sequencer and chain model disagree on the gates in model cycle %0d", model_cycle));
    end
    if (rst_core_n === 1'b0) begin
      tracker_reset();
    end else if (model_cycle >= 0 && u_sequencer.gates) begin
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
        u_observer.push(z, $realtime + SEND_DELAY_CYCLES * u_clocks.core_period, 4 * u_clocks.core_period);
      end
      run_count++;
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

  // PASS TIMING
  // Each pass is bracketed by STATUS polls: it started between the last poll that saw pass_running
  // low and the first that saw it high, and ended between the last high and the first low poll.
  localparam real POLL_NS = 180.0;            // one STATUS read over the ring
  real     adapt_lower [$];                   // core cycles, one entry a measured pass
  real     adapt_upper [$];
  logic [31:0] last_status;

  // Polls STATUS until update_ready. After the first poll that sees the pass running, waits shift ns
  // before polling on, so passes measured with different shifts bracket the length at different places.
  task automatic wait_update(input real limit_us, input string what, input real start_ns = 0.0,
                             input real shift_ns = 0.0);
    logic [31:0] status;
    realtime deadline;
    realtime last_low;
    realtime first_high;
    realtime last_high;
    realtime first_low;
    bit seen_high;
    bit seen_low_after;
    deadline = $realtime + limit_us * 1.0us;
    seen_high = 1'b0;
    seen_low_after = 1'b0;
    last_low = $realtime;
    first_high = 0;
    last_high = 0;
    first_low = 0;
    #(start_ns * 1.0ns);
    do begin
      read_status(status);
      if (status[ST_PASS_RUNNING] === 1'b1) begin
        if (!seen_high) begin
          first_high = u_ring.last_send_end_time;
          seen_high = 1'b1;
          #(shift_ns * 1.0ns);
        end
        last_high = u_ring.last_send_end_time;
      end else if (!seen_high) begin
        last_low = u_ring.last_send_end_time;
      end else if (!seen_low_after) begin
        first_low = u_ring.last_send_end_time;
        seen_low_after = 1'b1;
      end
    end while (status[ST_UPDATE_READY] !== 1'b1 && $realtime < deadline);
    last_status = status;
    if (status[ST_UPDATE_READY] !== 1'b1) begin
      fail($sformatf("%s: no update ready within %0.1f us (STATUS 0x%08h)", what, limit_us, status));
      return;
    end
    if (!seen_high || !seen_low_after) begin
      fail($sformatf("%s: pass_running was not seen high and then low", what));
      return;
    end
    adapt_lower.push_back((last_high - first_high) / u_clocks.core_period);
    adapt_upper.push_back((first_low - last_low) / u_clocks.core_period);
    $display("NOTE %s: pass between %0.0f and %0.0f core cycles", what, adapt_lower[$], adapt_upper[$]);
  endtask

  // Passes take the same number of cycles, so the brackets of several passes intersect, and the
  // figure is the middle of the intersection.
  task automatic report_adapt_cycles();
    real lower;
    real upper;
    if (adapt_lower.size() == 0) begin
      fail("no pass was measured");
      return;
    end
    lower = adapt_lower[0];
    upper = adapt_upper[0];
    foreach (adapt_lower[k]) begin
      lower = (adapt_lower[k] > lower) ? adapt_lower[k] : lower;
      upper = (adapt_upper[k] < upper) ? adapt_upper[k] : upper;
    end
    check(lower <= upper + 12.0, $sformatf("pass brackets do not overlap (%0.0f above %0.0f)", lower, upper));
    $display("NOTE adaptation pass between %0.0f and %0.0f core cycles from %0d passes", lower, upper,
             adapt_lower.size());
    $display("FIGURE adapt_cycles %0d", int'((lower + upper) / 2.0 + 0.5));
    $display("FIGURE adapt_lanes %0d", ADAPT_LANES);
  endtask

  // READ-BACK
  task automatic read_captures(input int count);
    logic [31:0] data;
    for (int k = 0; k < count; k++) begin
      reg_read(REG_REF_CAPTURE + 16'(k), data);
      u_reference.reference[k] = word_sample(data);
      reg_read(REG_FB_CAPTURE + 16'(k), data);
      u_reference.feedback[k] = word_sample(data);
    end
  endtask

  // CAPTURE LOCATION
  longint capture_hint_z;                     // stream positions before the capture being read
  longint capture_hint_obs;
  longint located_fb_start;                   // valid observation sample of fb(0), last located
  longint located_ref_start;                  // transmitted sample of z(0), last located

  task automatic mark_capture_start();
    capture_hint_z = tracker_z.size();
    capture_hint_obs = u_observer.valid_count;
  endtask

  // Finds the first count samples of each capture in the transmitted and observed streams, and
  // returns the lag that aligns the feedback with the reference.
  task automatic locate_captures(input int count, output int true_lag, output bit found);
    longint ref_start;
    longint fb_start;
    longint source;
    ref_start = -1;
    fb_start = -1;
    for (longint k = capture_hint_z; k + count <= tracker_z.size() && ref_start < 0; k++) begin
      if (tracker_z[k] == u_reference.reference[0]) begin
        bit same;
        same = 1'b1;
        for (int n = 1; n < count && same; n++) begin
          same = tracker_z[k + n] == u_reference.reference[n];
        end
        if (same) begin
          ref_start = k;
        end
      end
    end
    for (longint k = capture_hint_obs; k + count <= u_observer.valid_count && fb_start < 0; k++) begin
      if (u_observer.sent[k % u_observer.LINE] == u_reference.feedback[0]) begin
        bit same;
        same = 1'b1;
        for (int n = 1; n < count && same; n++) begin
          same = u_observer.sent[(k + n) % u_observer.LINE] == u_reference.feedback[n];
        end
        if (same) begin
          fb_start = k;
        end
      end
    end
    found = ref_start >= 0 && fb_start >= 0;
    located_fb_start = fb_start;
    located_ref_start = ref_start;
    true_lag = 0;
    if (ref_start < 0) begin
      int best;
      longint best_at;
      best = 0;
      best_at = -1;
      for (longint k = 0; k + count <= tracker_z.size(); k++) begin
        int same;
        same = 0;
        for (int n = 0; n < count; n++) begin
          same += (tracker_z[k + n] == u_reference.reference[n]);
        end
        if (same > best) begin
          best = same;
          best_at = k;
        end
      end
      fail($sformatf("the reference capture is not a run of the transmitted samples (best %0d of %0d at %0d)",
                     best, count, best_at));
      if (best_at >= 0) begin
        for (int n = 0; n < 4; n++) begin
          $display("NOTE   capture 0x%08h, transmitted 0x%08h", u_reference.reference[n], tracker_z[best_at + n]);
        end
      end
    end
    if (fb_start < 0) begin
      fail("the feedback capture is not a run of the observed samples");
    end
    if (found) begin
      source = u_observer.sent_source[fb_start % u_observer.LINE];
      if (source < 0) begin
        fail("the feedback capture starts on the response to a stopped chain");
      end
      true_lag = int'(ref_start - source);
      $display("NOTE reference capture from transmitted sample %0d, feedback from the response to sample %0d, lag %0d",
               ref_start, source, true_lag);
    end
  endtask

  // Reads the active entries that the pass indexes and checks them against the mirror; the rest are
  // taken from the mirror.
  task automatic read_active_for_pass();
    logic [31:0] data;
    bit used [256];
    foreach (used[e]) begin
      used[e] = 1'b0;
    end
    for (int k = 0; k < 1024; k++) begin
      used[magnitude_index(u_reference.feedback[k])] = 1'b1;
    end
    for (int m = 0; m < 3; m++) begin
      for (int e = 0; e < 256; e++) begin
        u_reference.active[m][e] = mirror_active[m][e];
        if (used[e] || (e % 64) == 7) begin
          reg_read(table_address(1'b0, m, e), data);
          expect_word(data, mirror_active[m][e], $sformatf("active tap %0d entry %0d", m, e));
          u_reference.active[m][e] = data;
        end
      end
    end
  endtask

  // Runs the reference pass and compares every updated shadow entry and a sample of the others.
  task automatic check_pass(input int mu_shift, input string what);
    logic [31:0] data;
    int compared;
    int mismatches;
    for (int m = 0; m < 3; m++) begin
      for (int e = 0; e < 256; e++) begin
        u_reference.shadow[m][e] = u_reference.active[m][e];
      end
    end
    u_reference.run_pass(mu_shift);
    compared = 0;
    mismatches = 0;
    for (int m = 0; m < 3; m++) begin
      for (int e = 0; e < 256; e++) begin
        if (u_reference.touched[m][e] || (e % 32) == 5) begin
          reg_read(table_address(1'b1, m, e), data);
          compared++;
          if (data !== u_reference.shadow[m][e]) begin
            if (mismatches < 8) begin
              fail($sformatf("%s: shadow tap %0d entry %0d is 0x%08h, reference 0x%08h", what, m, e, data,
                             u_reference.shadow[m][e]));
            end
            mismatches++;
          end
        end
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d of %0d shadow entries differ from the reference pass", what,
                                     mismatches, compared));
    reg_read(REG_PASS_ERROR, data);
    expect_word(data, u_reference.pass_error, {what, ": PASS_ERROR"});
    reg_read(REG_STATUS, data);
    check(signed'(data[9:8]) == u_reference.lag,
          $sformatf("%s: pass_lag %0d, reference lag %0d", what, signed'(data[9:8]), u_reference.lag));
    $display("NOTE %s: lag %0d, error energy %0d, %0d shadow entries compared", what, u_reference.lag,
             u_reference.pass_error, compared);
  endtask

  // One whole check of a finished pass from the captures and tables read back over the ring.
  task automatic check_round(input int mu_shift, input string what);
    int true_lag;
    bit found;
    read_captures(1024);
    locate_captures(1024, true_lag, found);
    read_active_for_pass();
    check_pass(mu_shift, what);
    if (found) begin
      check(true_lag >= -1 && true_lag <= 1,
            $sformatf("%s: captures %0d samples out of line, beyond the lag search", what, true_lag));
      check(u_reference.lag == true_lag,
            $sformatf("%s: lag search chose %0d, the captures are %0d apart", what, u_reference.lag, true_lag));
    end
  endtask

  // A shorter check from the first and last samples of each capture: both buffers hold one run
  // of the streams, and the pass chose the lag that aligns them.
  task automatic check_alignment(input string what);
    int true_lag;
    bit found;
    logic [31:0] status;
    logic [31:0] data;
    read_captures(12);
    locate_captures(12, true_lag, found);
    read_status(status);
    if (found) begin
      check(signed'(status[9:8]) == true_lag,
            $sformatf("%s: pass_lag %0d, the captures are %0d apart", what, signed'(status[9:8]), true_lag));
      for (int k = 1012; k < 1024; k++) begin
        reg_read(REG_REF_CAPTURE + 16'(k), data);
        check(word_sample(data) == tracker_z[located_ref_start + k],
              $sformatf("%s: reference sample %0d is not from the same run", what, k));
        reg_read(REG_FB_CAPTURE + 16'(k), data);
        check(word_sample(data) == u_observer.sent[(located_fb_start + k) % u_observer.LINE],
              $sformatf("%s: feedback sample %0d is not from the same run", what, k));
      end
    end
  endtask

  // A strobe that swaps: the tracker takes the updated shadow tables from the design's swap on.
  task automatic swap_strobe_with(input bit tx);
    for (int m = 0; m < 3; m++) begin
      for (int e = 0; e < 256; e++) begin
        mirror_next[m][e] = u_reference.shadow[m][e];
      end
    end
    @(negedge clk_core);
    swap_strobe = u_deframer.cycle + 1 - origin;
    u_deframer.strobe_at(u_deframer.cycle + 1, tx);
    @(negedge clk_core);
    @(negedge clk_core);
  endtask

  // After a swap the active copy holds the updated tables: reads a sample of the updated entries.
  task automatic check_active_after_swap(input string what);
    logic [31:0] data;
    int checked;
    int differ;
    checked = 0;
    differ = 0;
    for (int m = 0; m < 3; m++) begin
      for (int e = 0; e < 256; e++) begin
        if (u_reference.touched[m][e] && (e % 32) == 3) begin
          reg_read(table_address(1'b0, m, e), data);
          checked++;
          if (data !== mirror_active[m][e]) begin
            if (differ < 4) begin
              fail($sformatf("%s: active tap %0d entry %0d is 0x%08h, the updated shadow was 0x%08h", what, m, e,
                             data, mirror_active[m][e]));
            end
            differ++;
          end
        end
      end
    end
    $display("NOTE %s: %0d active entries read, %0d differ", what, checked, differ);
  endtask

  function automatic logic [31:0] ctrl_word(input bit bypass, input bit adapt, input int mu_shift);
    return {24'h0, 4'(mu_shift), 2'b00, adapt, bypass};
  endfunction

  task automatic check_chain(input string what);
    longint wanted;
    wanted = (u_chain.stop_cycle + 1 < u_chain.length) ? u_chain.stop_cycle + 1 : u_chain.length;
    check(u_chain.loaded && u_chain.compared >= wanted,
          $sformatf("%s: ser_data compared in %0d of %0d model cycles", what, u_chain.compared, wanted));
    check(u_chain.failures() == 0, $sformatf("%s: %0d port mismatches against the chain model", what,
                                            u_chain.failures()));
    $display("NOTE %s: %0d model cycles compared, %0d carrying data", what, u_chain.compared, u_chain.data_cycles);
  endtask

  task automatic wait_chain_end();
    wait_model_cycle(u_chain.length + 1);
  endtask

  // Samples accepted between consecutive transmit strobes must equal the slot length in samples.
  task automatic check_slot_counts(input string what);
    int slots;
    slots = 0;
    for (int k = 0; k < u_deframer.strobe_cycles.size(); k++) begin
      if (u_deframer.strobe_history[k] && k + 1 < u_deframer.strobe_cycles.size()) begin
        longint start;
        longint length;
        longint next_tx;
        int count;
        start = u_deframer.strobe_cycles[k];
        length = u_deframer.strobe_cycles[k + 1] - start;
        next_tx = -1;
        for (int n = k + 1; n < u_deframer.strobe_cycles.size() && next_tx < 0; n++) begin
          if (u_deframer.strobe_history[n]) begin
            next_tx = u_deframer.strobe_cycles[n];
          end
        end
        if (next_tx < 0) begin
          continue;
        end
        count = 0;
        foreach (u_deframer.accept_cycles[a]) begin
          if (u_deframer.accept_cycles[a] >= start && u_deframer.accept_cycles[a] < next_tx) begin
            count++;
          end
        end
        slots++;
        check(4 * count == length, $sformatf("%s: transmit slot at model cycle %0d of %0d cycles accepted %0d samples",
                                             what, start - origin, length, count));
      end
    end
    $display("NOTE %s: accepted samples checked in %0d transmit slots", what, slots);
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] data;
    logic [31:0] first_error;
    int mu_shift;
    int rounds;
    mu_shift = 2;
    rounds = 10;
    load_case("workload");
    boot("workload");
    $display("FIGURE stream_start_ns %0d", int'($realtime / 1.0ns));
    reg_write(REG_LOOP_DELAY, 32'(PA_LOOP_DELAY - LOOP_DELAY_OFFSET));
    mark_capture_start();
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b1, mu_shift));
    wait_update(60.0, "first pass");

    // sustained rate over the modelled slot
    wait_chain_end();
    begin
      longint first;
      longint last;
      int samples;
      first = -1;
      last = -1;
      samples = 0;
      foreach (u_deframer.accept_cycles[a]) begin
        longint at;
        at = u_deframer.accept_cycles[a] - origin;
        if (at >= 100 && at < u_chain.length - 400) begin
          if (first < 0) begin
            first = at;
          end
          last = at;
          samples++;
        end
      end
      $display("FIGURE stream_end_ns %0d", int'($realtime / 1.0ns));
      check_chain("sustained slot");
      check(last - first == 4 * (samples - 1), $sformatf("%0d samples accepted over %0d cycles of a sustained slot",
                                                       samples, last - first));
      if (u_chain.failures() == 0 && samples > 1) begin
        $display("FIGURE out_bits_per_cycle %0.3f", 32.0 * (samples - 1) / (last - first));
      end else begin
        $display("FIGURE out_bits_per_cycle 0");
      end
    end

    // read back and check the first pass
    u_deframer.repeat_samples = 1'b1;
    check_round(mu_shift, "first pass");
    reg_read(REG_PASS_ERROR, first_error);

    // swap at a transmit strobe, so the stream goes on with the new tables
    mark_capture_start();
    swap_strobe_with(1'b1);
    read_status(data);
    check(data[ST_TABLE_ROLE] === 1'b1 && data[ST_UPDATE_READY] === 1'b0, "no swap at the strobe after the pass");
    reg_read(REG_COUNTS, data);
    check(data[15:0] == 16'd1, $sformatf("swap_count %0d after one swap", data[15:0]));
    check_active_after_swap("first swap");

    // The second pass runs on the predistorted signal and the others add timing brackets. The poll
    // delays follow two golden-ratio sequences over one poll period, so the start and end polls fall
    // at different phases of each pass.
    for (int round = 2; round <= rounds; round++) begin
      real start_delay;
      real shift;
      start_delay = POLL_NS * (round * 0.618034 - $floor(round * 0.618034));
      shift = POLL_NS * (round * 0.754878 - $floor(round * 0.754878));
      wait_update(60.0, $sformatf("pass %0d", round), start_delay, shift);
      if (round == 2) begin
        check_alignment("second pass");
        reg_read(REG_PASS_ERROR, data);
        $display("NOTE error energy %0d after the first pass, %0d after the second", first_error, data);
        check(data < first_error, "the second pass did not reduce the error energy");
      end
      u_deframer.strobe(1'b1);
    end
    reg_read(REG_STATUS, data);
    check(data[31:16] == 16'(rounds), $sformatf("pass_count %0d after %0d passes", data[31:16], rounds));
    report_adapt_cycles();
  endtask

  // RECEIVE SLOT
  task automatic test_rxslot();
    logic [31:0] data;
    logic [31:0] status;
    longint next_tx;
    int accesses;
    load_case("rxslot");
    boot("rxslot");
    next_tx = u_deframer.strobe_edges[0];
    wait_status(ST_GATES_OPEN, 1'b0, 20.0, "gates close after the drain");
    $display("FIGURE rxslot_start_ns %0d", int'($realtime / 1.0ns));
    accesses = 0;
    for (int n = 0; u_deframer.cycle < next_tx - 1000; n++) begin
      reg_read(REG_ID, data);
      expect_word(data, ID_VALUE, "ID in a receive slot");
      reg_write(REG_LOOP_DELAY, 32'(n * 37));
      reg_read(REG_LOOP_DELAY, data);
      expect_word(data, 32'(n * 37), "LOOP_DELAY in a receive slot");
      reg_read(table_address(n[0], n % 3, (n * 11) % 256), data, BUSY);
      reg_read(REG_REF_CAPTURE + 16'(n), data, BUSY);
      reg_read(REG_FB_CAPTURE + 16'(n), data, BUSY);
      reg_write(table_address(1'b1, n % 3, n % 256), 32'h4000_0000, BUSY);
      read_status(status);
      check(status[ST_GATES_OPEN] === 1'b0, "gates open in a receive slot");
      accesses += 8;
    end
    $display("FIGURE rxslot_end_ns %0d", int'($realtime / 1.0ns));
    $display("NOTE %0d ring accesses in the receive slot", accesses);
    check(accesses >= 40, "too few ring accesses in the receive slot");
    wait_status(ST_GATES_OPEN, 1'b1, 20.0, "gates open at the next transmit strobe");
    wait_chain_end();
    check_chain("receive slot");
    check_slot_counts("receive slot");
  endtask

  // SLOTS
  task automatic test_slots();
    logic [31:0] data;
    logic [31:0] status;
    load_case("slots");
    boot("slots");
    reg_write(REG_LOOP_DELAY, 32'(PA_LOOP_DELAY - LOOP_DELAY_OFFSET));
    mark_capture_start();
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b1, 3));
    wait_status(ST_CAPTURE_RUNNING, 1'b1, 10.0, "capture after two receive slots");
    check(u_deframer.strobe_edges.size() == 2, "capture started after the receive strobe that should abandon it");

    // the receive strobe abandons the capture, the next slot repeats it
    while (u_deframer.strobe_edges.size() > 0) begin
      @(negedge clk_core);
    end
    wait_update(80.0, "pass after an abandoned capture");
    reg_read(REG_COUNTS, data);
    check(data[31:16] == 16'd1, $sformatf("%0d abandoned captures, expected 1", data[31:16]));
    read_status(status);
    check(status[31:16] == 16'd1, $sformatf("pass_count %0d after one pass", status[31:16]));
    check_alignment("pass after two receive slots");

    wait_chain_end();
    check_chain("slot sequence");
    check_slot_counts("slot sequence");

    u_deframer.strobe(1'b0);
    read_status(status);
    check(status[ST_TABLE_ROLE] === 1'b1 && status[ST_UPDATE_READY] === 1'b0, "no swap at the receive strobe");
  endtask

  // FULL SCALE
  task automatic test_fullscale();
    logic [31:0] data;
    longint supply_edge;
    bit found;
    int extreme;
    load_case("fullscale");
    u_observer.compression = -9000;
    u_observer.phase_slope = 3000;
    boot("fullscale");
    supply_edge = u_deframer.supply_edges[0];

    // tables while the input is still zero
    read_words("tests/cases/fullscale_tables.hex", found);
    check(found, "no table file for the full-scale case");
    foreach (file_words[k]) begin
      logic [15:0] address;
      address = file_words[k][47:32];
      reg_write(address, file_words[k][31:0]);
      mirror_active[address[9:8]][address[7:0]] = file_words[k][31:0];
    end
    check(u_deframer.cycle < supply_edge, "tables not loaded before the full-scale samples start");
    read_status(data);
    check(data[ST_UNDERRUN] === 1'b0, "underrun in a window before its first sample");
    foreach (file_words[k]) begin
      reg_read(file_words[k][47:32], data);
      expect_word(data, file_words[k][31:0], $sformatf("table word 0x%04h", file_words[k][47:32]));
    end
    reg_write(REG_LOOP_DELAY, 32'(PA_LOOP_DELAY - LOOP_DELAY_OFFSET));
    while (u_deframer.cycle < supply_edge + 16) begin
      @(negedge clk_core);
    end
    mark_capture_start();
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b1, 0));
    wait_update(60.0, "full-scale pass");
    wait_chain_end();
    check_chain("full scale");
    read_status(data);
    check(data[ST_UNDERRUN] === 1'b1, "no underrun after the deframer ran dry in the window");
    check_round(0, "full-scale pass");

    // the samples at the capture edges should be extreme, which is what the pass range is about
    extreme = 0;
    foreach (u_reference.feedback[k]) begin
      if (k < 3 || k == 1023) begin
        sample_t y;
        sample_t z;
        y = u_reference.feedback[k];
        z = u_reference.reference[k];
        extreme += (y.i == 32767 || y.i == -32768 || y.q == 32767 || y.q == -32768);
        extreme += (z.i == 32767 || z.i == -32768 || z.q == 32767 || z.q == -32768);
      end
    end
    $display("NOTE %0d of 8 edge samples of the captures at full scale", extreme);
    check(extreme >= 4, "the captures have too few full-scale edge samples");
  endtask

  // LAG SEARCH
  // The PA answers these eight samples with one search magnitude (80) while their own magnitudes
  // are 92 to 94, so every lag gives the same C and E and the choice rests on exact ties. Four of
  // the answers lie within 8 of the next magnitude step with bit 4 of |Q| clear.
  localparam logic [31:0] TIE_PATTERN [8] = '{32'h5397_119E, 32'hB02F_E643, 32'h4FD1_19BD, 32'hB02F_E643,
                                              32'hA81E_F4F5, 32'h5D76_021B, 32'hA28A_FDE5, 32'h5AE4_0533};
  localparam int TIE_SAMPLES = 4096;

  task automatic test_lagsearch();
    logic [31:0] words [$];
    logic [31:0] data;
    int near_step;
    bit tie;
    boot();
    u_observer.compression = 5000;
    u_observer.phase_slope = 1600;
    for (int k = 0; k < TIE_SAMPLES; k++) begin
      words.push_back(TIE_PATTERN[k % 8]);
    end
    u_deframer.load(words);
    u_deframer.supply = 1'b1;
    u_deframer.strobe(1'b1);
    wait_status(ST_GATES_OPEN, 1'b1, 10.0, "gates open for the tie pattern");
    core_cycles(400);

    // capture and pass
    reg_write(REG_LOOP_DELAY, 32'(PA_LOOP_DELAY - LOOP_DELAY_OFFSET));
    mark_capture_start();
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b1, 3));
    wait_update(60.0, "tie pass");
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b0, 3));

    // pass against the reference
    read_captures(1024);
    read_active_for_pass();
    check_pass(3, "tie pass");

    // the captures must tie the lags and hold answers near a step
    tie = 1'b1;
    for (int l = 0; l < 3; l++) begin
      tie &= u_reference.correlation[l] == u_reference.correlation[1] && u_reference.energy[l] == u_reference.energy[1];
    end
    $display("NOTE tie pass: C %0d %0d %0d, E %0d %0d %0d", u_reference.correlation[0], u_reference.correlation[1],
             u_reference.correlation[2], u_reference.energy[0], u_reference.energy[1], u_reference.energy[2]);
    check(tie, "tie pass: the captures do not give every lag the same C and E");
    near_step = 0;
    for (int k = 3; k <= 67; k += 2) begin
      sample_t y;
      int unsigned larger;
      int unsigned smaller;
      y = u_reference.feedback[k];
      larger = (y.i < 0) ? int'(-longint'(y.i)) : int'(y.i);
      smaller = (y.q < 0) ? int'(-longint'(y.q)) : int'(y.q);
      if (larger >= smaller && smaller[4] == 1'b0 && ((larger + (smaller >> 1)) & 255) >= 248) begin
        near_step++;
      end
    end
    $display("NOTE tie pass: %0d odd feedback samples of the search within 8 of a step with bit 4 of |Q| clear",
             near_step);
    check(near_step >= 8, "tie pass: too few feedback samples near a magnitude step");
    reg_read(REG_STATUS, data);
    check(data[31:16] == 16'd1, $sformatf("pass_count %0d after the tie pass", data[31:16]));
  endtask

  // RING
  localparam logic [15:0] ERROR_ADDRESSES [13] = '{16'h0006, 16'h000F, 16'h0100, 16'h0FFF, 16'h1300, 16'h13FF,
                                                  16'h1700, 16'h1800, 16'h1FFF, 16'h2800, 16'h3000, 16'h8000,
                                                  16'hFFFF};
  localparam logic [15:0] READ_ONLY [8] = '{REG_ID, REG_STATUS, REG_PASS_ERROR, REG_COUNTS, 16'h2000, 16'h23FF,
                                           16'h2400, 16'h27FF};

  // Sends a packet and returns the next response, checking its form and tag.
  task automatic ring_raw(input logic [127:0] bytes, input int length, input logic [3:0] tag,
                          input logic [3:0] wanted, input string what);
    bit found;
    ring_packet_t response;
    u_ring.raw(bytes, length, 200, found, response);
    if (!found) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    check(response.length == 2 && response.bytes[7:0] == 8'h80,
          $sformatf("%s: response of %0d bytes, first 0x%02h", what, response.length, response.bytes[7:0]));
    check(response.bytes[15:12] == wanted && response.bytes[11:8] == tag,
          $sformatf("%s: status %0d tag %0d, expected status %0d tag %0d", what, response.bytes[15:12],
                    response.bytes[11:8], wanted, tag));
  endtask

  // Cycles from the end of the last request to the start of its response.
  function automatic longint ring_turnaround();
    return u_ring.last_reply_start - u_ring.last_send_end;
  endfunction

  task automatic ring_registers();
    logic [31:0] data;
    reg_read(REG_ID, data);
    expect_word(data, ID_VALUE, "ID");
    reg_read(REG_CTRL, data);
    expect_word(data, 32'h0000_0040, "CTRL after reset");
    reg_read(REG_LOOP_DELAY, data);
    expect_word(data, 32'h0, "LOOP_DELAY after reset");
    reg_read(REG_PASS_ERROR, data);
    expect_word(data, 32'h0, "PASS_ERROR after reset");
    reg_read(REG_COUNTS, data);
    expect_word(data, 32'h0, "COUNTS after reset");
    reg_read(REG_STATUS, data);
    expect_word(data & 32'hFFFF_FFBF, 32'h0000_0003, "STATUS after init, gate bit aside");

    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_read(REG_CTRL, data);
    expect_word(data, 32'h0000_00F7, "CTRL with every bit written");
    reg_read(REG_STATUS, data);
    check(data[ST_PD_ACTIVE] === 1'b0, "pd_active with pd_bypass set");
    reg_write(REG_CTRL, 32'h0000_0040);
    reg_read(REG_STATUS, data);
    check(data[ST_PD_ACTIVE] === 1'b1, "pd_active with pd_bypass clear");
    reg_write(REG_LOOP_DELAY, 32'hFFFF_FFFF);
    reg_read(REG_LOOP_DELAY, data);
    expect_word(data, 32'h0000_FFFF, "LOOP_DELAY with every bit written");
    reg_write(REG_LOOP_DELAY, 32'h0000_1234);
    reg_read(REG_LOOP_DELAY, data);
    expect_word(data, 32'h0000_1234, "LOOP_DELAY");

    foreach (READ_ONLY[k]) begin
      reg_write(READ_ONLY[k], 32'h5A5A_A5A5, ERROR);
    end
    reg_read(REG_ID, data);
    expect_word(data, ID_VALUE, "ID after a write");
    foreach (ERROR_ADDRESSES[k]) begin
      reg_read(ERROR_ADDRESSES[k], data, ERROR);
      reg_write(ERROR_ADDRESSES[k], 32'h0, ERROR);
    end
  endtask

  task automatic ring_malformed();
    logic [3:0] tag;
    tag = 4'd9;
    ring_raw({96'h0, 32'h0000_0900 | 32'(tag) << 8}, 4, tag, ERROR, "op 0");
    ring_raw({96'h0, 32'h0000_3000 | 32'(4'd3) << 8}, 4, 4'd3, ERROR, "op 3");
    ring_raw({96'h0, 32'h0000_F500}, 4, 4'd5, ERROR, "op 15");
    ring_raw({104'h0, 24'h00_1600}, 3, 4'd6, ERROR, "read of 3 bytes");
    ring_raw({88'h0, 40'h00_0000_1700}, 5, 4'd7, ERROR, "read of 5 bytes");
    ring_raw({72'h0, 56'h00_0000_0300_2800}, 7, 4'd8, ERROR, "write of 7 bytes");
    ring_raw({56'h0, 72'h00_0000_0000_0300_2A00}, 9, 4'd10, ERROR, "write of 9 bytes");
    ring_raw({120'h0, 8'h00}, 1, 4'd0, ERROR, "one-byte packet");
    ring_raw({112'h0, 16'h1B00}, 2, 4'd11, ERROR, "two-byte packet");
  endtask

  // Requests with a hop count and responses pass through one cycle later; a response of the node
  // waits for a gap in forwarded traffic, and nothing is lost or merged.
  task automatic ring_forwarding();
    bit found;
    ring_packet_t response;
    ring_packet_t passed;
    logic [127:0] bytes;
    logic [31:0] data;
    longint start;
    u_ring.forwarded.delete();
    bytes = u_ring.request_bytes(7'd5, 4'd1, 4'd2, REG_ID, 32'h0);
    u_ring.raw(bytes, 4, 30, found, response);
    check(!found, "a request with hop 5 was answered");
    start = u_ring.last_send_start;
    check(u_ring.forwarded.size() == 1, $sformatf("%0d packets forwarded for one", u_ring.forwarded.size()));
    if (u_ring.forwarded.size() == 1) begin
      passed = u_ring.forwarded.pop_front();
      check(passed.length == 4 && passed.bytes[31:0] == {bytes[31:8], 8'd4},
            $sformatf("forwarded request 0x%08h, sent 0x%08h", passed.bytes[31:0], bytes[31:0]));
      check(passed.start_cycle == start + 1, $sformatf("forwarded request left %0d cycles after it came",
                                                      passed.start_cycle - start));
    end

    bytes = {80'h0, 48'h0403_0201_0A80};
    u_ring.raw(bytes, 6, 30, found, response);
    check(found && response.length == 6 && response.bytes[47:0] == bytes[47:0], "a response was not passed on unchanged");
    bytes = {32'h0, 96'h0C0B_0A09_0807_0605_0403_2D81};
    u_ring.raw(bytes, 12, 30, found, response);
    check(found && response.length == 12 && response.bytes[95:0] == bytes[95:0],
          "a 12-byte response was not passed on unchanged");

    // a read, then forwarded requests with one-cycle gaps
    u_ring.forwarded.delete();
    u_ring.send(u_ring.request_bytes(7'd0, 4'd1, 4'd12, REG_ID, 32'h0), 4);
    for (int n = 1; n <= 6; n++) begin
      u_ring.send(u_ring.request_bytes(7'(n), 4'd1, 4'(n), 16'(n), 32'h0), 4);
    end
    u_ring.wait_response(4'd12, 200, found, response);
    check(found && response.length == 6, "read answered behind forwarded traffic");
    if (found) begin
      data = {response.bytes[23:16], response.bytes[31:24], response.bytes[39:32], response.bytes[47:40]};
      expect_word(data, ID_VALUE, "ID read behind forwarded traffic");
    end
    u_ring.idle(10);
    check(u_ring.forwarded.size() == 6, $sformatf("%0d of 6 forwarded requests arrived", u_ring.forwarded.size()));
    for (int n = 1; n <= 6 && u_ring.forwarded.size() > 0; n++) begin
      passed = u_ring.forwarded.pop_front();
      check(passed.length == 4 && passed.bytes[7:0] == 8'(n - 1) && passed.bytes[11:8] == 4'(n),
            $sformatf("forwarded request %0d came out as 0x%08h", n, passed.bytes[31:0]));
    end
  endtask

  // FULL RESPONSE QUEUE
  // Five requests to the node wait at once, and the busy response of the last finds four queued. One-byte
  // requests come every two cycles and their errors leave every three, so eleven of them fill the queue.
  // Each read that the node takes then waits behind a forwarded train until the core has answered, leaves in
  // the first gap, and its six bytes hold the output while the requests behind it end.
  localparam int QUEUE_TRAIN = 10;

  // {status, tag} of the busy and error responses in request order, without busy 5
  localparam logic [7:0] QUEUE_ORDER [16] = '{8'h20, 8'h20, 8'h20, 8'h20, 8'h20, 8'h20, 8'h20, 8'h20, 8'h20, 8'h20,
                                              8'h20, 8'h20, 8'h12, 8'h13, 8'h20, 8'h20};

  function automatic string byte_list(input logic [7:0] values [$]);
    string text = "";
    foreach (values[k]) text = {text, $sformatf(" %02h", values[k])};
    return text;
  endfunction

  task automatic ring_full_queue();
    ring_packet_t response;
    logic [7:0] queued [$];
    logic [7:0] accessed [$];
    logic [7:0] wanted [$];
    logic [31:0] data;
    u_ring.responses.delete();
    u_ring.forwarded.delete();

    // fill with errors, then read 1 behind a train
    repeat (11) u_ring.send({120'h0, 8'h00}, 1);
    u_ring.send(u_ring.request_bytes(7'd0, 4'd1, 4'd1, REG_ID, 32'h0), 4);
    u_ring.forward_train(QUEUE_TRAIN);

    // read 1 leaves, reads 2 and 3 answer busy, read 4 is taken
    u_ring.send({120'h0, 8'h00}, 1);
    for (int tag = 2; tag <= 4; tag++) begin
      u_ring.send(u_ring.request_bytes(7'd0, 4'd1, 4'(tag), REG_ID, 32'h0), 4);
    end
    u_ring.forward_train(QUEUE_TRAIN);

    // read 4 leaves, two errors join busy 2 and 3, and busy 5 is the fifth waiting
    u_ring.send({120'h0, 8'h00}, 1);
    u_ring.send({120'h0, 8'h00}, 1);
    u_ring.send(u_ring.request_bytes(7'd0, 4'd1, 4'd5, REG_ID, 32'h0), 4);
    u_ring.idle(100);

    // The read responses may fall anywhere among the queued ones, so each stream is checked on its own.
    while (u_ring.responses.size() > 0) begin
      response = u_ring.responses.pop_front();
      if (response.bytes[15:12] == OK) begin
        accessed.push_back(response.bytes[15:8]);
        data = {response.bytes[23:16], response.bytes[31:24], response.bytes[39:32], response.bytes[47:40]};
        check(response.length == 6 && data == ID_VALUE, $sformatf("full queue: read %0d answered 0x%08h in %0d bytes",
                                                                   response.bytes[11:8], data, response.length));
      end else begin
        queued.push_back(response.bytes[15:8]);
        check(response.length == 2, $sformatf("full queue: response %02h in %0d bytes", response.bytes[15:8],
                                              response.length));
      end
    end
    foreach (QUEUE_ORDER[k]) wanted.push_back(QUEUE_ORDER[k]);
    check(byte_list(queued) == byte_list(wanted),
          $sformatf("full queue: busy and error responses%s, expected%s", byte_list(queued), byte_list(wanted)));
    wanted = '{8'h01, 8'h04};
    check(byte_list(accessed) == byte_list(wanted),
          $sformatf("full queue: read responses%s, expected%s", byte_list(accessed), byte_list(wanted)));
    check(u_ring.forwarded.size() == 2 * QUEUE_TRAIN,
          $sformatf("full queue: %0d of %0d forwarded packets", u_ring.forwarded.size(), 2 * QUEUE_TRAIN));
    for (int n = 0; u_ring.forwarded.size() > 0; n = (n + 1) % QUEUE_TRAIN) begin
      response = u_ring.forwarded.pop_front();
      check(response.length == 4 && response.bytes[31:0] == {8'(n), 8'h01, 4'd1, 4'(n), 8'h02},
            $sformatf("full queue: forwarded packet 0x%08h", response.bytes[31:0]));
    end
  endtask

  // Table words of both copies of each tap, and the other copy left alone.
  task automatic ring_tables();
    logic [31:0] data;
    logic [31:0] words [3][2][4];
    int entries [4];
    entries = '{0, 97, 200, 254};
    for (int tap = 0; tap < 3; tap++) begin
      for (int copy = 0; copy < 2; copy++) begin
        for (int n = 0; n < 4; n++) begin
          words[tap][copy][n] = $urandom();
          reg_write(table_address(copy[0], tap, entries[n] + copy), words[tap][copy][n]);
        end
      end
    end
    for (int tap = 0; tap < 3; tap++) begin
      for (int copy = 0; copy < 2; copy++) begin
        for (int n = 0; n < 4; n++) begin
          reg_read(table_address(copy[0], tap, entries[n] + copy), data);
          expect_word(data, words[tap][copy][n], $sformatf("tap %0d copy %0d entry %0d", tap, copy, entries[n] + copy));
        end
        reg_read(table_address(copy[0], tap, 1), data);
        expect_word(data, (tap == 0 && copy == 0) ? 32'h4000_0000 : (copy == 0 ? 32'h0 : words[tap][1][0]),
                    $sformatf("tap %0d copy %0d entry 1 beside the written ones", tap, copy));
      end
    end

    // restore the init values
    for (int tap = 0; tap < 3; tap++) begin
      for (int copy = 0; copy < 2; copy++) begin
        for (int n = 0; n < 4; n++) begin
          reg_write(table_address(copy[0], tap, entries[n] + copy), (tap == 0) ? 32'h4000_0000 : 32'h0);
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      reg_read(REG_REF_CAPTURE + 16'(k * 1023), data);
      reg_read(REG_FB_CAPTURE + 16'(k * 1023), data);
    end
  endtask

  // Table and capture accesses are busy from the drain on, at once, and registers still answer.
  task automatic ring_receive_busy();
    logic [31:0] data;
    logic [31:0] status;
    longint longest;
    u_deframer.strobe(1'b0);
    reg_read(table_address(1'b0, 0, 3), data, BUSY);
    check(ring_turnaround() < 40, $sformatf("busy took %0d ring cycles in the drain", ring_turnaround()));
    wait_status(ST_GATES_OPEN, 1'b0, 10.0, "gates close in a receive slot");
    longest = 0;
    for (int tap = 0; tap < 3; tap++) begin
      reg_read(table_address(1'b0, tap, 17), data, BUSY);
      longest = (ring_turnaround() > longest) ? ring_turnaround() : longest;
      reg_write(table_address(1'b1, tap, 18), 32'h1234_5678, BUSY);
      longest = (ring_turnaround() > longest) ? ring_turnaround() : longest;
    end
    reg_read(REG_REF_CAPTURE + 16'd5, data, BUSY);
    reg_read(REG_FB_CAPTURE + 16'd6, data, BUSY);
    reg_write(REG_REF_CAPTURE, 32'h0, ERROR);
    reg_read(16'h1300, data, ERROR);
    reg_read(REG_STATUS, status);
    check(status[ST_GATES_OPEN] === 1'b0, "gates opened during the receive slot accesses");
    check(longest < 40, $sformatf("a busy answer took %0d ring cycles", longest));
    ring_train('{table_address(1'b0, 0, 20), table_address(1'b1, 1, 21), REG_REF_CAPTURE + 16'd9,
                 REG_FB_CAPTURE + 16'd10, table_address(1'b0, 2, 22), REG_REF_CAPTURE + 16'd11},
               BUSY, "receive slot train");
  endtask

  // Requests sent back to back, each answered exactly once. The first status applies to the first
  // request and busy to every later one. The node is alone on the ring, so nothing else arrives.
  task automatic ring_train(input logic [15:0] addresses [$], input logic [3:0] first_status, input string what);
    int count [16];
    int limit;
    logic [3:0] first_tag;
    first_tag = u_ring.next_tag;
    foreach (count[t]) count[t] = 0;
    foreach (addresses[k]) begin
      u_ring.send(u_ring.request_bytes(7'd0, 4'd1, u_ring.next_tag, addresses[k], 32'h0), 4);
      u_ring.next_tag = u_ring.next_tag + 4'd1;
    end
    limit = 0;
    while (u_ring.responses.size() < addresses.size() && limit < 2000) begin
      u_ring.idle(1);
      limit++;
    end
    u_ring.idle(40);
    check(u_ring.responses.size() == addresses.size(), $sformatf("%s: %0d responses to %0d requests", what,
                                                                u_ring.responses.size(), addresses.size()));
    while (u_ring.responses.size() > 0) begin
      ring_packet_t response;
      logic [3:0] tag;
      logic [3:0] wanted;
      response = u_ring.responses.pop_front();
      tag = response.bytes[11:8];
      count[tag]++;
      wanted = (tag == first_tag) ? first_status : BUSY;
      check(response.bytes[7:0] == 8'h80 && response.bytes[15:12] == wanted
            && response.length == ((wanted == OK) ? 6 : 2),
            $sformatf("%s: response to tag %0d, status %0d in %0d bytes", what, tag, response.bytes[15:12],
                      response.length));
    end
    foreach (addresses[k]) begin
      logic [3:0] tag;
      tag = first_tag + 4'(k);
      check(count[tag] == 1, $sformatf("%s: %0d responses to tag %0d", what, count[tag], tag));
    end
  endtask

  // During a pass the shadow copies answer busy at once, the active copies and the captures answer
  // within the node's time-out bound.
  task automatic ring_pass_busy();
    logic [31:0] data;
    logic [31:0] status;
    logic [3:0] result;
    int busy;
    int served;
    longint longest;
    u_deframer.supply = 1'b1;
    u_deframer.strobe(1'b1);
    reg_write(REG_LOOP_DELAY, 32'd16);
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b1, 4));
    wait_status(ST_PASS_RUNNING, 1'b1, 30.0, "pass for the ring accesses");
    ring_train('{table_address(1'b0, 0, 30), table_address(1'b1, 0, 31), table_address(1'b1, 1, 32),
                 table_address(1'b1, 2, 33), table_address(1'b1, 0, 34)}, OK, "pass train");
    busy = 0;
    served = 0;
    longest = 0;
    do begin
      u_ring.read(table_address(1'b1, busy % 3, 40 + busy), result, data);
      read_status(status);
      if (result == BUSY) begin
        busy++;
      end else if (status[ST_PASS_RUNNING] === 1'b1) begin
        fail($sformatf("shadow table read answered %0d during a pass", result));
      end
      reg_read(table_address(1'b0, served % 3, 60 + served), data);
      longest = (ring_turnaround() > longest) ? ring_turnaround() : longest;
      reg_read(REG_REF_CAPTURE + 16'(served * 7), data);
      longest = (ring_turnaround() > longest) ? ring_turnaround() : longest;
      reg_read(REG_FB_CAPTURE + 16'(served * 7), data);
      longest = (ring_turnaround() > longest) ? ring_turnaround() : longest;
      served++;
      read_status(status);
    end while (status[ST_PASS_RUNNING] === 1'b1);
    $display("NOTE %0d shadow reads busy and %0d rounds of active and capture reads during a pass, longest %0d ring cycles",
             busy, served, longest);
    check(busy > 0, "no shadow table read was answered busy during the pass");
    check(longest < 700, $sformatf("an access during a pass took %0d ring cycles", longest));
    wait_status(ST_UPDATE_READY, 1'b1, 10.0, "update after the pass");
    reg_read(table_address(1'b1, 0, 40), data);
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b0, 4));
  endtask

  // With the core in reset an access times out with error, and a second request meanwhile is busy.
  task automatic ring_outstanding();
    bit found;
    ring_packet_t response;
    longint sent;
    u_clocks.rst_core_n = 1'b0;
    u_ring.send(u_ring.request_bytes(7'd0, 4'd1, 4'd13, REG_ID, 32'h0), 4);
    sent = u_ring.last_send_end;
    u_ring.idle(20);
    u_ring.send(u_ring.request_bytes(7'd0, 4'd1, 4'd14, REG_ID, 32'h0), 4);
    u_ring.wait_response(4'd14, 40, found, response);
    check(found && response.length == 2 && response.bytes[15:12] == BUSY,
          "a second request while one was outstanding was not answered busy");
    u_ring.wait_response(4'd13, 1200, found, response);
    check(found && response.length == 2 && response.bytes[15:12] == ERROR,
          "an access to a core in reset did not end with an error");
    if (found) begin
      $display("NOTE time-out error %0d ring cycles after the request", response.start_cycle - sent);
      check(response.start_cycle - sent >= 1024 && response.start_cycle - sent < 1040,
            $sformatf("time-out after %0d ring cycles", response.start_cycle - sent));
    end
    @(negedge clk_core);
    u_clocks.rst_core_n = 1'b1;
    release_edge = u_deframer.cycle;
    origin = release_edge + RESET_SYNC_EDGES;
  endtask

  // A core reset in the middle of an access: the access ends ok or with error, never with wrong
  // data, and the access right after the reset is served.
  task automatic ring_core_reset(input int delay_cycles);
    bit found;
    ring_packet_t response;
    logic [31:0] data;
    u_ring.send(u_ring.request_bytes(7'd0, 4'd1, 4'd15, REG_ID, 32'h0), 4);
    core_cycles(delay_cycles);
    u_clocks.core_reset(CORE_RESET_CYCLES);
    release_edge = u_deframer.cycle;
    origin = release_edge + RESET_SYNC_EDGES;
    u_ring.wait_response(4'd15, 1200, found, response);
    check(found, "no answer to an access across a core reset");
    if (found && response.bytes[15:12] == OK) begin
      data = {response.bytes[23:16], response.bytes[31:24], response.bytes[39:32], response.bytes[47:40]};
      expect_word(data, ID_VALUE, "ID read across a core reset");
    end else if (found) begin
      check(response.bytes[15:12] == ERROR, "an access across a core reset answered busy");
    end
    reg_read(REG_LOOP_DELAY, data);
    expect_word(data, 32'h0, "LOOP_DELAY after a core reset");
  endtask

  task automatic test_ring();
    logic [31:0] data;
    boot();
    ring_registers();
    ring_malformed();
    ring_forwarding();
    ring_full_queue();
    wait_status(ST_GATES_OPEN, 1'b0, 10.0, "gates close after init");
    reg_read(table_address(1'b0, 0, 0), data, BUSY);
    reg_read(REG_REF_CAPTURE, data, BUSY);
    u_deframer.strobe(1'b1);
    wait_status(ST_GATES_OPEN, 1'b1, 10.0, "gates open at a transmit strobe");
    ring_tables();
    ring_receive_busy();
    ring_pass_busy();
    ring_outstanding();
    foreach (RING_RESET_DELAYS[k]) begin
      ring_core_reset(RING_RESET_DELAYS[k]);
    end

    // an access in the first cycle after a core reset ends
    u_clocks.core_reset(CORE_RESET_CYCLES);
    reg_read(REG_ID, data);
    expect_word(data, ID_VALUE, "ID read at the end of a core reset");
  endtask

  // RESETS
  // Lets the deframer run on past the case's samples; the chain model stops where they end.
  task automatic repeat_stream();
    u_deframer.repeat_samples = 1'b1;
    u_chain.stop_cycle = 4 * u_deframer.samples.size() + 100;
  endtask

  // Returns at the falling edge that releases rst_core_n, with the chain model restarted from it.
  task automatic core_reset_restart(input int cycles, input string schedule, input int compare);
    u_clocks.core_reset(cycles);
    release_edge = u_deframer.cycle;
    origin = release_edge + RESET_SYNC_EDGES;
    u_deframer.restart();
    u_chain.active = 1'b0;
    if (schedule != "") begin
      load_schedule(schedule);
      u_chain.start(origin);
      u_chain.stop_cycle = compare;
    end
  endtask

  task automatic expect_reset_registers(input string what);
    logic [31:0] data;
    reg_read(REG_CTRL, data);
    expect_word(data, 32'h0000_0040, {what, ": CTRL"});
    reg_read(REG_LOOP_DELAY, data);
    expect_word(data, 32'h0, {what, ": LOOP_DELAY"});
    reg_read(REG_COUNTS, data);
    expect_word(data, 32'h0, {what, ": COUNTS"});
    reg_read(REG_PASS_ERROR, data);
    expect_word(data, 32'h0, {what, ": PASS_ERROR"});
    reg_read(REG_STATUS, data);
    check(data[31:16] == 16'd0 && data[ST_TABLE_ROLE] === 1'b0 && data[ST_UPDATE_READY] === 1'b0,
          $sformatf("%s: STATUS 0x%08h", what, data));
  endtask

  // Starts a capture and pass with the given loop delay, and checks the pass against the captures.
  task automatic adapt_once(input int loop_delay, input string what, input real limit_us = 80.0,
                            input bit bypass = 1'b0);
    reg_write(REG_LOOP_DELAY, 32'(loop_delay));
    mark_capture_start();
    reg_write(REG_CTRL, ctrl_word(bypass, 1'b1, 3));
    wait_update(limit_us, what);
    reg_write(REG_CTRL, ctrl_word(bypass, 1'b0, 3));
    check_alignment(what);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] kept;
    logic [31:0] counts;
    bit found;
    ring_packet_t response;
    int accepted;
    load_case("workload");
    boot("workload");
    repeat_stream();

    // observation reset in mid-capture: no acknowledge, abandoned at the time-out, retried
    reg_write(REG_LOOP_DELAY, 32'(PA_LOOP_DELAY - LOOP_DELAY_OFFSET));
    mark_capture_start();
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b1, 2));
    wait_status(ST_CAPTURE_RUNNING, 1'b1, 10.0, "capture before the obs reset");
    #(2.0us);
    u_clocks.obs_reset(OBS_RESET_CYCLES);
    mark_capture_start();
    wait_update(80.0, "pass after an obs reset");
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b0, 2));
    reg_read(REG_COUNTS, counts);
    check(counts[31:16] == 16'd1, $sformatf("%0d captures abandoned after an obs reset, expected 1", counts[31:16]));
    check_alignment("pass after an obs reset");
    wait_chain_end();
    check_chain("stream through an obs reset");

    // ring reset while a write is outstanding: the write is done, its response is lost, and a
    // packet in the first cycle after the reset is dropped
    reg_read(REG_LOOP_DELAY, data);
    u_ring.send(u_ring.request_bytes(7'd0, 4'd2, 4'd3, REG_LOOP_DELAY, 32'h0000_0155), 8);
    u_ring.idle(4);
    u_clocks.ring_reset(RING_RESET_CYCLES);
    u_ring.responses.delete();
    u_ring.raw(u_ring.request_bytes(7'd0, 4'd1, 4'd4, REG_ID, 32'h0), 4, RING_TIMEOUT_CYCLES + 100, found, response);
    check(!found, "a request in the first cycle after a ring reset was answered");
    reg_read(REG_LOOP_DELAY, data);
    expect_word(data, 32'h0000_0155, "LOOP_DELAY written by the access cut by a ring reset");

    // core reset in mid-stream with a capture running and a ring access in flight
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b1, 2));
    u_deframer.strobe(1'b1);
    wait_status(ST_CAPTURE_RUNNING, 1'b1, 10.0, "capture before the core reset");
    reg_read(REG_REF_CAPTURE + 16'd5, kept);
    u_ring.send(u_ring.request_bytes(7'd0, 4'd1, 4'd5, REG_ID, 32'h0), 4);
    u_ring.idle(2);
    u_deframer.supply = 1'b1;
    u_clocks.core_reset(CORE_RESET_CYCLES);
    release_edge = u_deframer.cycle;
    origin = release_edge + RESET_SYNC_EDGES;
    u_chain.active = 1'b0;

    // the first cycle after the release: an offer, a transmit strobe and a ring request
    u_deframer.strobe_at(u_deframer.cycle, 1'b1);
    accepted = u_deframer.accepted;
    u_ring.wait_response(4'd5, RING_TIMEOUT_CYCLES + 100, found, response);
    check(found && (response.bytes[15:12] == ERROR || (response.bytes[15:12] == OK && response.length == 6)),
          "the access across the core reset ended neither ok nor with an error");
    reg_read(REG_ID, data);
    expect_word(data, ID_VALUE, "ID right after a core reset");
    check(u_deframer.accepted == accepted, "samples accepted after a core reset without a transmit strobe");
    expect_reset_registers("after a core reset");
    wait_status(ST_INIT_DONE, 1'b1, 10.0, "init after a core reset");
    reg_read(table_address(1'b0, 1, 20), data, BUSY);
    mirror_init();
    u_deframer.strobe(1'b1);
    reg_read(REG_REF_CAPTURE + 16'd5, data);
    expect_word(data, kept, "reference sample 5 kept through a core reset");
    reg_read(table_address(1'b1, 1, 20), data);
    expect_word(data, 32'h0, "shadow table re-initialised by a core reset");

    // obs reset in a receive slot, then a capture and pass in the next transmit slot
    core_cycles(2000);
    u_deframer.strobe(1'b0);
    wait_status(ST_GATES_OPEN, 1'b0, 10.0, "gates close before the obs reset");
    u_clocks.obs_reset(OBS_RESET_CYCLES);
    core_cycles(200);
    u_deframer.strobe(1'b1);
    adapt_once(PA_LOOP_DELAY - LOOP_DELAY_OFFSET, "pass after an obs reset in a receive slot");
    reg_read(REG_COUNTS, counts);
    check(counts[31:16] == 16'd0, $sformatf("%0d captures abandoned after an obs reset in a receive slot", counts[31:16]));
  endtask

  // RESET SWEEP
  localparam int SWEEP_LOOP_DELAY = 16;

  // Random traffic for about the given time: strobes, register and table accesses, the adaptation.
  task automatic random_traffic(input real length_us);
    realtime stop;
    logic [31:0] data;
    logic [3:0] status;
    stop = $realtime + length_us * 1.0us;
    while ($realtime < stop) begin
      case ($urandom_range(5))
        0: u_deframer.strobe($urandom_range(3) != 0);
        1: reg_write(REG_LOOP_DELAY, 32'($urandom_range(600)));
        2: reg_write(REG_CTRL, ctrl_word(1'b0, $urandom_range(1), $urandom_range(2, 6)));
        3: begin
          u_ring.read(table_address($urandom_range(1), $urandom_range(2), $urandom_range(255)), status, data);
          check(status == OK || status == BUSY, $sformatf("table read answered %0d in random traffic", status));
        end
        4: begin
          u_ring.read(REG_REF_CAPTURE + 16'($urandom_range(2047)), status, data);
          check(status == OK || status == BUSY, $sformatf("capture read answered %0d in random traffic", status));
        end
        default: read_status(data);
      endcase
    end
  endtask

  // Asserts the chosen resets together at their minimum lengths, each at a random point of one of
  // its own cycles, and restarts the chain model with the core reset.
  task automatic reset_set(input bit core, input bit obs, input bit ring);
    $display("NOTE resets %0d%0d%0d at %0.3f us", core, obs, ring, $realtime / 1.0us);
    fork
      if (core) begin
        #($urandom_range(900) * 1ps);
        core_reset_restart(CORE_RESET_CYCLES, "workload", 3000);
      end
      if (obs) begin
        #($urandom_range(3700) * 1ps);
        u_clocks.obs_reset(OBS_RESET_CYCLES);
      end
      if (ring) begin
        #($urandom_range(9900) * 1ps);
        u_clocks.ring_reset(RING_RESET_CYCLES);
        u_ring.idle(2);
        u_ring.responses.delete();
      end
    join
    if (core) begin
      mirror_init();
      adapt_lower.delete();
      adapt_upper.delete();
    end
  endtask

  // Recovery after a reset set: ring answers, the chain model holds after a core reset, and a
  // capture and pass line up after an obs or core reset.
  task automatic check_recovery(input bit core, input bit obs, input string what);
    logic [31:0] data;
    reg_read(REG_ID, data);
    expect_word(data, ID_VALUE, {what, ": ID"});
    if (core) begin
      expect_reset_registers(what);
      wait_chain_end();
      check_chain(what);
    end
    // Random traffic may have swapped in adapted tables, so without a core reset the pass runs with
    // the predistorter bypassed. A step that random traffic left running with adapt_enable set may
    // hold a capture taken with other tables, so that step is run to its update and swapped out by
    // the strobe that starts a fresh capture.
    if (obs || core) begin
      u_deframer.supply = 1'b1;
      u_deframer.strobe(1'b1);
      reg_write(REG_LOOP_DELAY, 32'(PA_LOOP_DELAY - LOOP_DELAY_OFFSET));
      mark_capture_start();
      reg_write(REG_CTRL, ctrl_word(!core, 1'b1, 3));
      mirror_bypass = !core;
      if (!core) begin
        wait_status(ST_UPDATE_READY, 1'b1, 80.0, {what, ": earlier step"});
        mark_capture_start();
        u_deframer.strobe(1'b1);
      end
      wait_update(80.0, {what, ": pass"});
      reg_write(REG_CTRL, ctrl_word(!core, 1'b0, 3));
      check_alignment({what, ": pass"});
    end
  endtask

  // Obs or core reset at a time relative to a transmit strobe that swaps and starts a capture.
  task automatic reset_in_handshake(input bit core, input realtime offset, input string what);
    logic [31:0] status;
    mark_capture_start();
    u_deframer.strobe(1'b1);
    #(offset);
    if (core) begin
      core_reset_restart(CORE_RESET_CYCLES, "", 0);
      mirror_init();
      mirror_bypass = 1'b0;
      u_deframer.supply = 1'b1;
      u_deframer.repeat_samples = 1'b1;
      wait_status(ST_INIT_DONE, 1'b1, 10.0, {what, ": init"});
      u_deframer.strobe(1'b1);
      reg_write(REG_LOOP_DELAY, 32'(SWEEP_LOOP_DELAY));
      reg_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 15));
      mirror_bypass = 1'b1;
      core_cycles(400);
      mark_capture_start();
      reg_write(REG_CTRL, ctrl_word(1'b1, 1'b1, 15));
    end else begin
      u_clocks.obs_reset(OBS_RESET_CYCLES);
    end
    wait_update(60.0, what);
    check_alignment(what);
  endtask

  task automatic test_reset_sweep();
    logic [31:0] data;
    int sets [8];
    realtime start_offset;
    realtime end_offset;
    realtime strobe_time;
    load_case("workload");
    boot("workload");
    repeat_stream();
    u_chain.active = 1'b0;

    // min-length resets alone and together from random states
    sets = '{1, 2, 4, 3, 5, 6, 7, 7};
    foreach (sets[n]) begin
      bit core;
      bit obs;
      bit ring;
      core = sets[n][0];
      obs = sets[n][1];
      ring = sets[n][2];
      random_traffic(2.0 + $urandom_range(40) / 10.0);
      reset_set(core, obs, ring);
      check_recovery(core, obs, $sformatf("reset set %0d%0d%0d", core, obs, ring));
    end

    // the feedback handshake: a calibration capture gives the times of its first and last samples
    // from the strobe, then resets land in every cycle around them
    u_observer.set_loop_delay(SWEEP_LOOP_DELAY + LOOP_DELAY_OFFSET);
    reg_write(REG_LOOP_DELAY, 32'(SWEEP_LOOP_DELAY));
    reg_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 15));
    mirror_bypass = 1'b1;
    core_cycles(400);
    // A clear of adapt_enable discards an update that waits for its swap, so the first pass keeps
    // the bit set, and the calibration strobe swaps its update in and starts the capture.
    mark_capture_start();
    reg_write(REG_CTRL, ctrl_word(1'b1, 1'b1, 3));
    wait_update(80.0, "first sweep pass");
    check_alignment("first sweep pass");
    reg_write(REG_CTRL, ctrl_word(1'b1, 1'b1, 15));
    mark_capture_start();
    @(negedge clk_core);
    strobe_time = $realtime;
    u_deframer.strobe_at(u_deframer.cycle + 1, 1'b1);
    wait_update(60.0, "calibration pass");
    check_alignment("calibration pass");
    start_offset = u_observer.sent_time[(located_fb_start - SWEEP_LOOP_DELAY) % u_observer.LINE] - strobe_time;
    end_offset = u_observer.sent_time[(located_fb_start + 1023) % u_observer.LINE] - strobe_time;
    $display("NOTE feedback counting starts %0.1f ns and ends %0.1f ns after the strobe", start_offset / 1.0ns,
             end_offset / 1.0ns);
    for (int k = 0; k <= 8; k++) begin
      reset_in_handshake(1'b0, k * u_clocks.obs_period, $sformatf("obs reset at request %0d", k));
    end
    for (int k = -3; k <= 4; k++) begin
      reset_in_handshake(1'b0, end_offset + k * u_clocks.obs_period, $sformatf("obs reset at acknowledge %0d", k));
    end
    for (int k = 0; k <= 24; k += 4) begin
      reset_in_handshake(1'b1, k * u_clocks.core_period, $sformatf("core reset at request %0d", k));
    end
    for (int k = -4; k <= 12; k += 4) begin
      reset_in_handshake(1'b1, end_offset + k * u_clocks.core_period, $sformatf("core reset at acknowledge %0d", k));
    end
  endtask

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
      "lagsearch":  test_lagsearch();
      "invert":     u_invert.run();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (u_ring.errors != 0) begin
      fail($sformatf("%0d ring protocol errors", u_ring.errors));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in test %s", failures, test_name);
    end
    $finish;
  end

endmodule
