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

  // Finds the first count samples of each capture in the transmitted and observed streams, and
  // returns the lag that aligns the feedback with the reference.
  longint capture_hint_z;                     // stream positions before the capture being read
  longint capture_hint_obs;

  task automatic mark_capture_start();
    capture_hint_z = tracker_z.size();
    capture_hint_obs = u_observer.valid_count;
  endtask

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
      for (int n = 0; n < 4; n++) begin
        $display("NOTE   capture 0x%08h  0x%08h, transmitted 0x%08h", u_reference.reference[n], u_reference.feedback[n],
                 tracker_z[capture_hint_z + 1500 + n]);
      end
      if (best_at >= 0 && $test$plusargs("debug_pd")) begin
        $display("DEBUGHINT hint %0d best %0d size %0d", capture_hint_z, best_at, tracker_z.size());
        for (longint k = 0; k + 12 <= tracker_x.size(); k++) begin
          bit same;
          same = 1'b1;
          for (int n = 0; n < 12 && same; n++) begin
            same = tracker_x[k + n] == tracker_x[best_at + n];
          end
          if (same) begin
            $display("DEBUGX x run at %0d, z there 0x%08h 0x%08h", k, tracker_z[k], tracker_z[k + 1]);
          end
        end
        for (int n = -2; n < count; n++) begin
          sample_t x;
          x = tracker_x[best_at + n];
          $display("DEBUG %0d %0d %0d %0d %0d", n, x.i, x.q, (n >= 0) ? u_reference.reference[n].i : 0,
                   (n >= 0) ? u_reference.reference[n].q : 0);
        end
        for (int m = 0; m < 3; m++) begin
          for (int e = 0; e < 256; e++) begin
            $display("TABLE %0d %0d %0d %0d", m, e, $signed(mirror_active[m][e][31:16]), $signed(mirror_active[m][e][15:0]));
          end
        end
      end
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

  // A shorter check from the first samples of each capture: the pass chose the lag that aligns them.
  task automatic check_alignment(input string what);
    int true_lag;
    bit found;
    logic [31:0] status;
    read_captures(12);
    locate_captures(12, true_lag, found);
    read_status(status);
    if (found) begin
      check(signed'(status[9:8]) == true_lag,
            $sformatf("%s: pass_lag %0d, the captures are %0d apart", what, signed'(status[9:8]), true_lag));
    end
  endtask

  // Adopts the updated shadow tables as the mirror of the active copy, at the swap.
  function automatic void mirror_swap();
    for (int m = 0; m < 3; m++) begin
      for (int e = 0; e < 256; e++) begin
        mirror_active[m][e] = u_reference.shadow[m][e];
      end
    end
  endfunction

  // After a swap the active copy holds the updated tables: reads every eighth updated entry.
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
    check(u_chain.loaded && u_chain.compared >= u_chain.length,
          $sformatf("%s: ser_data compared in %0d of %0d model cycles", what, u_chain.compared, u_chain.length));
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
    u_deframer.strobe(1'b1);
    mirror_swap();
    mark_capture_start();
    read_status(data);
    check(data[ST_TABLE_ROLE] === 1'b1 && data[ST_UPDATE_READY] === 1'b0, "no swap at the strobe after the pass");
    reg_read(REG_COUNTS, data);
    check(data[15:0] == 16'd1, $sformatf("swap_count %0d after one swap", data[15:0]));
    check_active_after_swap("first swap");

    // second pass on the predistorted signal, then more passes for the timing brackets
    // The poll delays follow two golden-ratio sequences over one poll period, so the start and
    // end polls fall at different phases of each pass.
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
    reg_write(REG_LOOP_DELAY, 32'(PA_LOOP_DELAY - LOOP_DELAY_OFFSET + 1));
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
    foreach (file_words[k]) begin
      reg_read(file_words[k][47:32], data);
      expect_word(data, file_words[k][31:0], $sformatf("table word 0x%04h", file_words[k][47:32]));
    end
    check(u_deframer.cycle < supply_edge, "tables not loaded before the full-scale samples start");
    reg_write(REG_LOOP_DELAY, 32'(PA_LOOP_DELAY - LOOP_DELAY_OFFSET));
    while (u_deframer.cycle < supply_edge + 16) begin
      @(negedge clk_core);
    end
    mark_capture_start();
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b1, 0));
    wait_update(60.0, "full-scale pass");
    wait_chain_end();
    check_chain("full scale");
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

  // RESETS
  task automatic test_resets();
    fail("resets run not written yet");
  endtask

  task automatic test_reset_sweep();
    fail("reset sweep run not written yet");
  endtask

  // RING
  task automatic test_ring();
    fail("ring run not written yet");
  endtask
