`timescale 1ps / 1ps

module controller_tb;
  import dpd_tx_pkg::*;

  parameter int GUARD = 8;
  parameter int DRAIN_CYCLES = 192;
  parameter int INIT_LATENCY = 40;
  parameter int VECTOR_CYCLES = 40000;

  localparam int CAP_LATENCY = 40;
  localparam int FB_LATENCY = 8;
  localparam int SHORT_LATENCY = 10;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int CLOSE_OFFSET = GUARD + DRAIN_CYCLES + 1;
  localparam logic [31:0] ID_VALUE = 32'hD7D0_0101;

  localparam int KIND_REFRESH = 0;
  localparam int KIND_PASS = 1;
  localparam int KIND_SWAP = 2;
  localparam int KIND_RING_TABLE = 3;
  localparam int KIND_RING_CAPTURE = 4;

  // CLOCKS
  logic clk = 1'b0;
  logic clk_obs = 1'b0;
  logic clk_ring = 1'b0;

  initial forever #470 clk = ~clk;
  initial forever #1883 clk_obs = ~clk_obs;
  initial forever #5000 clk_ring = ~clk_ring;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        obs_rst_n = 1'b0;
  logic        bb_slot = 1'b0;
  logic        bb_slot_tx = 1'b0;
  logic        gate_en_tbl;
  logic        gate_en_mod;
  logic        gate_en_cap;
  logic        gate_en_adp;
  logic        gate_en_obs;
  logic        window;
  logic        ser_idle;
  logic        pd_active;
  logic        ser_invert;
  logic        init_req;
  logic        init_ack;
  logic        swap_req;
  logic        swap_ack;
  logic        table_role;
  logic        ingress_underrun = 1'b0;
  logic        refresh_req;
  logic        refresh_ack;
  logic        pass_req;
  logic        pass_ack;
  logic [1:0]  pass_lag;
  logic [31:0] pass_error;
  logic [3:0]  mu_shift;
  logic        cap_req;
  logic        cap_ack;
  logic        fb_req;
  logic [15:0] loop_delay;
  logic        fb_ack;
  logic        fb_idle;
  logic        ring_tbl_req;
  logic        ring_tbl_we;
  logic [10:0] ring_tbl_addr;
  logic [31:0] ring_tbl_wdata;
  logic        ring_tbl_ack;
  logic [31:0] ring_tbl_rdata;
  logic        ring_cap_req;
  logic        ring_cap_sel;
  logic [9:0]  ring_cap_addr;
  logic        ring_cap_ack;
  logic [31:0] ring_cap_rdata;
  logic        rc_req = 1'b0;
  logic        rc_we = 1'b0;
  logic [15:0] rc_addr = '0;
  logic [31:0] rc_wdata = '0;
  logic        cr_ack;
  logic [1:0]  cr_status;
  logic [31:0] cr_rdata;

  dpd_controller dut (.*);

  // ACKNOWLEDGE HOLD
  // Responder i keeps ack for ack_hold[i] clocked cycles after req falls: 0 swap, 1 refresh,
  // 2 pass, 3 capture, 4 ring table, 5 ring capture.
  int ack_hold [0:5] = '{0, 0, 0, 0, 0, 0};
  int hold_count [0:5];

  // TABLE BLOCK STUB
  logic [31:0] table_memory [0:5][0:255];
  int init_count;
  int ring_tbl_wait;
  int swap_actions = 0;
  int swap_release = 0;
  int ring_tbl_release = 0;

  function automatic int physical_table(input logic [10:0] address, input logic role);
    logic copy;
    copy = address[10] ? ~role : role;
    return 2 * int'(address[9:8]) + int'(copy);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      init_ack <= 1'b0;
      init_count <= 0;
      swap_ack <= 1'b0;
      table_role <= 1'b0;
      ring_tbl_ack <= 1'b0;
      ring_tbl_wait <= 0;
      hold_count[0] <= 0;
      hold_count[4] <= 0;
    end else if (gate_en_tbl) begin
      if (init_req && !init_ack) begin
        if (init_count == INIT_LATENCY - 1) begin
          init_ack <= 1'b1;
          for (int t = 0; t < 6; t++) begin
            for (int e = 0; e < 256; e++) begin
              table_memory[t][e] = (t < 2) ? 32'h4000_0000 : 32'h0;
            end
          end
        end
        init_count <= init_count + 1;
      end else if (!init_req) begin
        init_ack <= 1'b0;
      end

      if (swap_req && !swap_ack && (cycle >= swap_release)) begin
        swap_ack <= 1'b1;
        table_role <= ~table_role;
        swap_actions++;
      end else if (!swap_req && swap_ack) begin
        if (hold_count[0] >= ack_hold[0]) begin
          swap_ack <= 1'b0;
          hold_count[0] <= 0;
        end else begin
          hold_count[0] <= hold_count[0] + 1;
        end
      end

      if (ring_tbl_req && !ring_tbl_ack) begin
        if ((ring_tbl_wait >= 2) && (cycle >= ring_tbl_release)) begin
          ring_tbl_ack <= 1'b1;
          if (ring_tbl_we) begin
            table_memory[physical_table(ring_tbl_addr, table_role)][ring_tbl_addr[7:0]] = ring_tbl_wdata;
          end
          ring_tbl_rdata <= table_memory[physical_table(ring_tbl_addr, table_role)][ring_tbl_addr[7:0]];
        end
        ring_tbl_wait <= ring_tbl_wait + 1;
      end else if (!ring_tbl_req) begin
        ring_tbl_wait <= 0;
        if (hold_count[4] >= ack_hold[4]) begin
          ring_tbl_ack <= 1'b0;
          hold_count[4] <= 0;
        end else if (ring_tbl_ack) begin
          hold_count[4] <= hold_count[4] + 1;
        end
      end
    end
  end

  // CAPTURE STUB, CORE SIDE
  int cap_count;
  int cap_latency = CAP_LATENCY;
  int cap_completions = 0;
  int ring_cap_release = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cap_ack <= 1'b0;
      cap_count <= 0;
      ring_cap_ack <= 1'b0;
      hold_count[3] <= 0;
      hold_count[5] <= 0;
    end else if (gate_en_cap) begin
      if (cap_req && !cap_ack) begin
        if (cap_count == cap_latency - 1) begin
          cap_ack <= 1'b1;
          cap_completions++;
        end
        cap_count <= cap_count + 1;
      end else if (!cap_req) begin
        cap_count <= 0;
        if (hold_count[3] >= ack_hold[3]) begin
          cap_ack <= 1'b0;
          hold_count[3] <= 0;
        end else if (cap_ack) begin
          hold_count[3] <= hold_count[3] + 1;
        end
      end

      if (ring_cap_req && !ring_cap_ack && (cycle >= ring_cap_release)) begin
        ring_cap_ack <= 1'b1;
        ring_cap_rdata <= {ring_cap_sel ? 16'hFB00 : 16'hEF00, 6'd0, ring_cap_addr};
      end else if (!ring_cap_req) begin
        if (hold_count[5] >= ack_hold[5]) begin
          ring_cap_ack <= 1'b0;
          hold_count[5] <= 0;
        end else if (ring_cap_ack) begin
          hold_count[5] <= hold_count[5] + 1;
        end
      end
    end
  end

  // ADAPTATION STUB
  int refresh_wait;
  int pass_wait;
  int refresh_actions = 0;
  int pass_actions = 0;
  int refresh_release = 0;
  int pass_release = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      refresh_ack <= 1'b0;
      pass_ack <= 1'b0;
      refresh_wait <= 0;
      pass_wait <= 0;
      pass_lag <= 2'b00;
      pass_error <= '0;
      hold_count[1] <= 0;
      hold_count[2] <= 0;
    end else if (gate_en_adp) begin
      if (refresh_req && !refresh_ack) begin
        if ((refresh_wait >= SHORT_LATENCY) && (cycle >= refresh_release)) begin
          refresh_ack <= 1'b1;
          refresh_actions++;
        end
        refresh_wait <= refresh_wait + 1;
      end else if (!refresh_req) begin
        refresh_wait <= 0;
        if (hold_count[1] >= ack_hold[1]) begin
          refresh_ack <= 1'b0;
          hold_count[1] <= 0;
        end else if (refresh_ack) begin
          hold_count[1] <= hold_count[1] + 1;
        end
      end

      if (pass_req && !pass_ack) begin
        if ((pass_wait >= SHORT_LATENCY) && (cycle >= pass_release)) begin
          pass_ack <= 1'b1;
          pass_actions++;
          pass_lag <= 2'b11;
          pass_error <= 32'hE000_0000 + pass_actions;
        end
        pass_wait <= pass_wait + 1;
      end else if (!pass_req) begin
        pass_wait <= 0;
        if (hold_count[2] >= ack_hold[2]) begin
          pass_ack <= 1'b0;
          hold_count[2] <= 0;
        end else if (pass_ack) begin
          hold_count[2] <= hold_count[2] + 1;
        end
      end
    end
  end

  // OBSERVATION STUB
  // The gate enable takes three clk_obs edges, the worst case of the two-flop synchroniser
  // with a metastable first stage.
  logic obs_gate_sync0;
  logic obs_gate_sync1;
  logic obs_gate_sync2;
  logic fb_req_sync1;
  logic fb_req_sync2;
  logic fb_armed;
  int fb_count;
  int fb_latency = FB_LATENCY;

  always @(posedge clk_obs or negedge obs_rst_n) begin
    if (!obs_rst_n) begin
      obs_gate_sync0 <= 1'b1;
      obs_gate_sync1 <= 1'b1;
      obs_gate_sync2 <= 1'b1;
    end else begin
      obs_gate_sync0 <= gate_en_obs;
      obs_gate_sync1 <= obs_gate_sync0;
      obs_gate_sync2 <= obs_gate_sync1;
    end
  end

  always @(posedge clk_obs) begin
    if (!obs_rst_n) begin
      fb_req_sync1 <= 1'b1;
      fb_req_sync2 <= 1'b1;
      fb_armed <= 1'b0;
      fb_ack <= 1'b0;
      fb_idle <= 1'b1;
      fb_count <= 0;
    end else if (obs_gate_sync2) begin
      fb_req_sync1 <= fb_req;
      fb_req_sync2 <= fb_req_sync1;
      if (!fb_req_sync2) begin
        fb_armed <= 1'b1;
        fb_ack <= 1'b0;
        fb_idle <= 1'b1;
        fb_count <= 0;
      end else if (fb_armed && !fb_ack) begin
        fb_idle <= 1'b0;
        if (fb_count == fb_latency - 1) begin
          fb_ack <= 1'b1;
        end
        fb_count <= fb_count + 1;
      end
    end
  end

  // RING STUB
  logic cr_ack_sync1;
  logic cr_ack_sync2;

  always @(posedge clk_ring) begin
    cr_ack_sync1 <= cr_ack;
    cr_ack_sync2 <= cr_ack_sync1;
  end

  // FIRST SWAP REQUEST
  int swap_rise_cycle = -1;
  logic swap_req_prev = 1'b0;

  always @(posedge clk) begin
    swap_req_prev <= swap_req;
    if (swap_req && !swap_req_prev && (swap_rise_cycle < 0)) begin
      swap_rise_cycle <= cycle;
    end
  end

  // PROTOCOL MONITORS
  int monitor_errors = 0;
  logic [7:0] request_prev;
  logic [7:0] ack_prev;
  logic [7:0] request_now;
  logic [7:0] ack_now;
  logic [7:0] may_abandon;
  logic [43:0] ring_tbl_held;
  logic [10:0] ring_cap_held;
  logic [33:0] response_held;
  logic [15:0] loop_delay_held;
  logic [3:0] mu_shift_held;
  logic checks_live = 1'b0;
  logic fb_req_prev = 1'b0;

  assign request_now = {2'b00, ring_cap_req, ring_tbl_req, cap_req, pass_req, refresh_req, swap_req};
  assign ack_now = {2'b00, ring_cap_ack, ring_tbl_ack, cap_ack, pass_ack, refresh_ack, swap_ack};
  assign may_abandon = 8'b0000_1000;

  task automatic monitor_fail(input string what);
    monitor_errors++;
    $display("MONITOR cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) begin
    if (rst_n && checks_live) begin
      for (int i = 0; i < 6; i++) begin
        if (request_now[i] && !request_prev[i] && ack_prev[i]) begin
          monitor_fail($sformatf("request %0d rose while its ack was high", i));
        end
        if (!request_now[i] && request_prev[i] && !ack_prev[i] && !may_abandon[i]) begin
          monitor_fail($sformatf("request %0d fell before its ack", i));
        end
      end
      if (ring_tbl_req && (request_prev[4]) && (ring_tbl_held != {ring_tbl_we, ring_tbl_addr, ring_tbl_wdata})) begin
        monitor_fail("ring table access changed while requested");
      end
      if (ring_cap_req && (request_prev[5]) && (ring_cap_held != {ring_cap_sel, ring_cap_addr})) begin
        monitor_fail("ring capture access changed while requested");
      end
      if (cr_ack && (response_held[33]) && (response_held[32:0] != {cr_status[0], cr_rdata})) begin
        monitor_fail("ring response changed while acknowledged");
      end
      if (fb_req && (loop_delay != loop_delay_held)) begin
        monitor_fail("loop_delay changed while fb_req was high");
      end
      if (pass_req && (mu_shift != mu_shift_held)) begin
        monitor_fail("mu_shift changed during a pass");
      end
      if ({gate_en_mod, gate_en_cap, gate_en_adp, gate_en_obs} != {4{gate_en_tbl}}) begin
        monitor_fail("gate enables differ");
      end
      if (fb_req && !fb_req_prev && !obs_gate_sync2) begin
        monitor_fail("fb_req rose before the obs gate opened");
      end
      if (pd_active && init_req) begin
        monitor_fail("pd_active before the init finished");
      end
    end
    request_prev <= request_now;
    fb_req_prev <= fb_req;
    ack_prev <= ack_now;
    ring_tbl_held <= {ring_tbl_we, ring_tbl_addr, ring_tbl_wdata};
    ring_cap_held <= {ring_cap_sel, ring_cap_addr};
    response_held <= {cr_ack, cr_status[0], cr_rdata};
    loop_delay_held <= loop_delay;
    mu_shift_held <= mu_shift;
  end

  // SER_INVERT MONITOR
  // ser_invert follows CTRL bit 2 from the edge after the cycle of a register write, and a reset
  // edge clears it. Compared in every cycle of every case.
  logic ser_invert_model = 1'b0;
  logic ser_invert_known = 1'b0;
  int ser_invert_changes = 0;
  int ser_invert_errors = 0;

  always @(posedge clk) begin
    if (ser_invert_known && (ser_invert !== ser_invert_model)) begin
      if (ser_invert_errors < 5) begin
        $display("MONITOR cycle %0d: ser_invert %b, expected %b", cycle, ser_invert, ser_invert_model);
      end
      ser_invert_errors++;
    end
    if (!rst_n) begin
      ser_invert_model <= 1'b0;
      ser_invert_known <= 1'b1;
    end else if (dut.register_write && (dut.register_index == 3'd1)) begin
      ser_invert_model <= dut.access_wdata[2];
      ser_invert_changes += int'(dut.access_wdata[2] != ser_invert_model);
    end
  end

  // STALE CAPTURE MONITOR
  // A clear of adapt_enable, or a core reset, must keep every later pass away from a capture
  // that started before it, and every later swap away from a pass that started before it.
  int last_clear_cycle = 0;
  int last_set_cycle = 0;
  int capture_rise_cycle = -1;
  int trained_capture_cycle = -1;
  int pass_rise_cycle = -1;
  int stale_passes = 0;
  int stale_swaps = 0;
  int fresh_passes = 0;
  int fresh_swaps = 0;
  int clear_states [0:7] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int set_states [0:4] = '{0, 0, 0, 0, 0};
  logic adapt_enable_prev = 1'b0;
  logic cap_req_prev = 1'b0;
  logic pass_req_prev = 1'b0;
  logic swap_req_prev_monitor = 1'b0;

  localparam int CLEAR_IDLE = 0;
  localparam int CLEAR_WAIT = 1;
  localparam int CLEAR_RUN = 2;
  localparam int CLEAR_CLOSING = 3;
  localparam int CLEAR_DONE = 4;
  localparam int CLEAR_PASS = 5;
  localparam int CLEAR_READY = 6;
  localparam int CLEAR_SWAP = 7;

  function automatic int clear_state();
    case (dut.u_adapt_control.step)
      2'd0: return CLEAR_IDLE;
      2'd1: begin
        if (dut.capture_running) return CLEAR_RUN;
        if (!dut.capture_idle) return CLEAR_CLOSING;
        if (dut.u_adapt_control.capture_done) return CLEAR_DONE;
        return CLEAR_WAIT;
      end
      2'd2: return CLEAR_PASS;
      default: return swap_req ? CLEAR_SWAP : CLEAR_READY;
    endcase
  endfunction

  // set while: 0 nothing open, 1 old capture running, 2 old capture closing, 3 old pass running,
  // 4 swap open
  function automatic int set_state();
    if (dut.u_adapt_control.step == 2'd2) return 3;
    if (swap_req) return 4;
    if (dut.capture_running) return 1;
    if (!dut.capture_idle) return 2;
    return 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      last_clear_cycle = cycle;
      trained_capture_cycle = -1;
      capture_rise_cycle = -1;
      pass_rise_cycle = -1;
    end else begin
      if (adapt_enable_prev && !dut.adapt_enable) begin
        last_clear_cycle = cycle;
        clear_states[clear_state()]++;
      end
      if (!adapt_enable_prev && dut.adapt_enable) begin
        last_set_cycle = cycle;
        set_states[set_state()]++;
      end
      if (cap_req && !cap_req_prev) begin
        capture_rise_cycle = cycle;
      end
      if (dut.capture_complete) begin
        trained_capture_cycle = capture_rise_cycle;
      end
      // A pass requested on the edge on which the clear lands was in progress at the clear.
      if (pass_req && !pass_req_prev) begin
        pass_rise_cycle = cycle;
        if ((cycle > last_clear_cycle) && (trained_capture_cycle <= last_clear_cycle)) begin
          stale_passes++;
          $display("STALE cycle %0d: pass on the capture of cycle %0d, cleared in cycle %0d", cycle,
                   trained_capture_cycle, last_clear_cycle);
        end
        if (trained_capture_cycle > last_set_cycle) begin
          fresh_passes++;
        end
      end
      if (swap_req && !swap_req_prev_monitor) begin
        if (pass_rise_cycle <= last_clear_cycle) begin
          stale_swaps++;
          $display("STALE cycle %0d: swap of the pass of cycle %0d, cleared in cycle %0d", cycle,
                   pass_rise_cycle, last_clear_cycle);
        end
        if (pass_rise_cycle > last_set_cycle) begin
          fresh_swaps++;
        end
      end
    end
    adapt_enable_prev = dut.adapt_enable;
    cap_req_prev = cap_req;
    pass_req_prev = pass_req;
    swap_req_prev_monitor = swap_req;
  end

  // ADAPTATION TRACE
  // The adapt_enable cases write the inputs and outputs of dpd_adapt_control in every cycle, and
  // run.sh replays them through the model.
  int trace_file = 0;

  always @(posedge clk) begin
    if (trace_file != 0) begin
      $fdisplay(trace_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d  %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                rst_n, dut.adapt_enable, dut.slot_strobe, dut.table_claim, init_ack, swap_ack, refresh_ack,
                pass_ack, dut.capture_running, dut.capture_idle, dut.capture_complete, init_req,
                dut.init_done, swap_req, refresh_req, pass_req, dut.capture_wanted, dut.update_ready,
                dut.pass_count, dut.swap_count);
    end
  end

  // RESULTS
  logic [1:0] fork_status;
  logic [31:0] fork_data;
  bit fork_timed_out;
  bit fork_done;
  int passed = 0;
  int failed = 0;

  task automatic report(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // DRIVERS
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic strobe(input bit transmit, output int strobe_cycle);
    bb_slot = 1'b1;
    bb_slot_tx = transmit;
    strobe_cycle = cycle;
    tick();
    bb_slot = 1'b0;
    bb_slot_tx = 1'b0;
  endtask

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    ticks(length);
    rst_n = 1'b1;
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data,
                             output bit timed_out, input int limit);
    int waited;
    while (cr_ack_sync2) @(posedge clk_ring);
    @(posedge clk_ring);
    rc_we <= write;
    rc_addr <= address;
    rc_wdata <= data;
    rc_req <= 1'b1;
    waited = 0;
    timed_out = 1'b0;
    do begin
      @(posedge clk_ring);
      waited++;
    end while (!cr_ack_sync2 && (waited < limit));
    if (cr_ack_sync2) begin
      status = cr_status;
      read_data = cr_rdata;
    end else begin
      timed_out = 1'b1;
      status = 2'bxx;
      read_data = 'x;
    end
    rc_req <= 1'b0;
    @(posedge clk_ring);
    tick();
  endtask

  task automatic check_access(input string name, input bit write, input logic [15:0] address,
                              input logic [31:0] data, input logic [1:0] expected_status,
                              input bit check_data, input logic [31:0] expected_data);
    logic [1:0] status;
    logic [31:0] read_data;
    bit timed_out;
    ring_access(write, address, data, status, read_data, timed_out, 400);
    report(name, !timed_out && (status == expected_status) && (!check_data || (read_data == expected_data)));
    if (timed_out || (status != expected_status) || (check_data && (read_data != expected_data))) begin
      $display("  %s: status %0d data %h, expected %0d %h", name, status, read_data, expected_status, expected_data);
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] status;
    bit timed_out;
    ring_access(1'b0, address, '0, status, value, timed_out, 400);
  endtask

  task automatic wait_for(input int limit, input int kind);
    int waited;
    waited = 0;
    while (waited < limit) begin
      case (kind)
        0: if (gate_en_tbl == 1'b0) break;
        1: if (pass_req) break;
        2: if (refresh_req) break;
        3: if (cap_completions > 0 && !cap_req && !cap_ack) break;
        4: if (ring_tbl_req) break;
        5: if (ring_cap_req) break;
        6: if (dut.update_ready && !pass_ack) break;
        7: if (swap_actions > 0 && !swap_req && !swap_ack) break;
        8: if (pass_actions > 0 && !pass_req && !pass_ack) break;
        default: break;
      endcase
      tick();
      waited++;
    end
  endtask

  localparam int UNTIL_CLOSED = 0;
  localparam int UNTIL_PASS = 1;
  localparam int UNTIL_REFRESH = 2;
  localparam int UNTIL_CAPTURED = 3;
  localparam int UNTIL_RING_TABLE = 4;
  localparam int UNTIL_RING_CAPTURE = 5;
  localparam int UNTIL_READY = 6;
  localparam int UNTIL_SWAPPED = 7;
  localparam int UNTIL_PASSED = 8;

  task automatic start_fresh(input bit adapt);
    logic [1:0] status;
    logic [31:0] read_data;
    bit timed_out;
    checks_live = 1'b0;
    swap_release = 0;
    ring_tbl_release = 0;
    ring_cap_release = 0;
    refresh_release = 0;
    pass_release = 0;
    cap_latency = CAP_LATENCY;
    swap_actions = 0;
    swap_rise_cycle = -1;
    refresh_actions = 0;
    pass_actions = 0;
    cap_completions = 0;
    core_reset(4);
    tick();
    checks_live = 1'b1;
    wait_for(INIT_LATENCY + DRAIN_CYCLES + 50, UNTIL_CLOSED);
    if (adapt) begin
      ring_access(1'b1, 16'h0001, 32'h0000_0042, status, read_data, timed_out, 400);
    end
  endtask

  // SLOT VECTORS
  logic [7:0] vectors [0:VECTOR_CYCLES-1];

  task automatic run_vectors();
    int mismatches;
    logic [7:0] word;
    $readmemh("build/controller/slot_vectors.hex", vectors);
    mismatches = 0;
    checks_live = 1'b0;
    rst_n = 1'b0;
    ticks(4);
    for (int k = 0; k < VECTOR_CYCLES; k++) begin
      word = vectors[k];
      rst_n = word[0];
      bb_slot = word[1];
      bb_slot_tx = word[2];
      if ({window, ser_idle, gate_en_tbl, gate_en_mod, gate_en_cap, gate_en_adp, gate_en_obs}
          != {word[4], word[5], {5{word[6]}}}) begin
        if (mismatches < 10) begin
          $display("  vector cycle %0d: window %b ser_idle %b gates %b%b%b%b%b, expected %b %b %b", k, window,
                   ser_idle, gate_en_tbl, gate_en_mod, gate_en_cap, gate_en_adp, gate_en_obs, word[4], word[5],
                   word[6]);
        end
        mismatches++;
      end
      tick();
    end
    bb_slot = 1'b0;
    rst_n = 1'b1;
    report("slot vectors", mismatches == 0);
  endtask

  // GATE CLOSURE DURING AN EXCHANGE
  // The responder's acknowledge lands on the edge that ends cycle close - 1 + offset, so the
  // gates close in every cycle of the exchange as the offset runs.
  task automatic closure_case(input int kind, input int offset);
    int start_monitor;
    int transmit_cycle;
    int receive_cycle;
    int close_cycle;
    int swap_cycle;
    bit closed_on_time;
    bit ok;
    logic [31:0] status_word;
    logic [31:0] counts_word;
    string name;

    name = $sformatf("closure kind %0d offset %0d", kind, offset);
    start_fresh(kind <= KIND_SWAP);
    start_monitor = monitor_errors;
    fork_done = 1'b0;

    case (kind)
      KIND_REFRESH: refresh_release = NEVER;
      KIND_PASS: pass_release = NEVER;
      KIND_SWAP: swap_release = NEVER;
      KIND_RING_TABLE: ring_tbl_release = NEVER;
      default: ring_cap_release = NEVER;
    endcase

    strobe(1'b1, transmit_cycle);
    case (kind)
      KIND_REFRESH: begin
        wait_for(400, UNTIL_REFRESH);
        wait_for(400, UNTIL_CAPTURED);
      end
      KIND_PASS: wait_for(400, UNTIL_PASS);
      KIND_SWAP: wait_for(400, UNTIL_READY);
      KIND_RING_TABLE: begin
        ticks(4);
        fork
          begin
            ring_access(1'b0, 16'h1003, '0, fork_status, fork_data, fork_timed_out, 2000);
            fork_done = 1'b1;
          end
        join_none
        wait_for(400, UNTIL_RING_TABLE);
      end
      default: begin
        ticks(4);
        fork
          begin
            ring_access(1'b0, 16'h2407, '0, fork_status, fork_data, fork_timed_out, 2000);
            fork_done = 1'b1;
          end
        join_none
        wait_for(400, UNTIL_RING_CAPTURE);
      end
    endcase

    strobe(1'b0, receive_cycle);
    close_cycle = receive_cycle + CLOSE_OFFSET;
    case (kind)
      KIND_REFRESH: refresh_release = close_cycle - 1 + offset;
      KIND_PASS: pass_release = close_cycle - 1 + offset;
      KIND_SWAP: swap_release = close_cycle - 1 + offset;
      KIND_RING_TABLE: ring_tbl_release = close_cycle - 1 + offset;
      default: ring_cap_release = close_cycle - 1 + offset;
    endcase
    swap_cycle = -1;
    while (gate_en_tbl) begin
      if (swap_req && (swap_cycle < 0)) begin
        swap_cycle = cycle;
      end
      tick();
    end
    closed_on_time = (cycle == close_cycle);

    ticks(60);
    strobe(1'b1, transmit_cycle);
    ok = closed_on_time;
    case (kind)
      KIND_REFRESH: begin
        wait_for(600, UNTIL_PASSED);
        ok &= (refresh_actions == 1) && (pass_actions == 1);
      end
      KIND_PASS: begin
        // An acknowledge registered before the gates close is seen while they are closed, so
        // the update is ready at the reopening strobe; a later one waits for the next strobe.
        wait_for(600, UNTIL_PASSED);
        ok &= (pass_actions == 1);
        ticks(4);
        strobe(1'b0, receive_cycle);
        wait_for(100, UNTIL_SWAPPED);
        ok &= (swap_actions == 1) && (table_role == 1'b1);
        ok &= (swap_rise_cycle == ((offset <= 0) ? transmit_cycle + 2 : receive_cycle + 2));
      end
      KIND_SWAP: begin
        wait_for(600, UNTIL_SWAPPED);
        ok &= (swap_actions == 1) && (table_role == 1'b1) && (swap_cycle == receive_cycle + 2);
        ok &= (swap_rise_cycle == receive_cycle + 2);
        wait_for(600, UNTIL_CAPTURED);
        ticks(200);
        ok &= (cap_completions == 2);
      end
      default: begin
        for (int i = 0; (i < 4000) && !fork_done; i++) begin
          tick();
        end
        if (kind == KIND_RING_TABLE) begin
          ok &= fork_done && !fork_timed_out && (fork_status == STATUS_OK) && (fork_data == 32'h4000_0000);
        end else begin
          ok &= fork_done && !fork_timed_out && (fork_status == STATUS_OK) && (fork_data == 32'hFB00_0007);
        end
      end
    endcase

    read_register(16'h0002, status_word);
    read_register(16'h0005, counts_word);
    if (kind <= KIND_SWAP) begin
      ok &= (status_word[31:16] == 16'(pass_actions)) && (counts_word[15:0] == 16'(swap_actions));
    end
    ok &= (monitor_errors == start_monitor);
    if (!ok) begin
      $display("  closed_on_time %b refresh %0d pass %0d swap %0d role %b swap_cycle %0d rx %0d tx %0d captures %0d",
               closed_on_time, refresh_actions, pass_actions, swap_actions, table_role, swap_cycle,
               receive_cycle, transmit_cycle, cap_completions);
      $display("  swap_rise_cycle %0d", swap_rise_cycle);
      $display("  status %h counts %h monitor %0d", status_word, counts_word, monitor_errors - start_monitor);
    end
    report(name, ok);
  endtask

  // BUSY AND ERROR DECISIONS
  task automatic decision_cases();
    int strobe_cycle;
    logic [31:0] status_word;

    start_fresh(1'b0);

    // registers with the gates closed
    check_access("read ID", 1'b0, 16'h0000, '0, STATUS_OK, 1'b1, ID_VALUE);
    check_access("write CTRL", 1'b1, 16'h0001, 32'hFFFF_FF50, STATUS_OK, 1'b0, '0);
    check_access("read CTRL", 1'b0, 16'h0001, '0, STATUS_OK, 1'b1, 32'h0000_0050);
    check_access("write LOOP_DELAY", 1'b1, 16'h0003, 32'hFFFF_ABCD, STATUS_OK, 1'b0, '0);
    check_access("read LOOP_DELAY", 1'b0, 16'h0003, '0, STATUS_OK, 1'b1, 32'h0000_ABCD);
    check_access("read STATUS", 1'b0, 16'h0002, '0, STATUS_OK, 1'b1, 32'h0000_0003);
    check_access("read PASS_ERROR", 1'b0, 16'h0004, '0, STATUS_OK, 1'b1, 32'h0);
    check_access("read COUNTS", 1'b0, 16'h0005, '0, STATUS_OK, 1'b1, 32'h0);
    check_access("write ID", 1'b1, 16'h0000, 32'h1, STATUS_ERROR, 1'b0, '0);
    check_access("write STATUS", 1'b1, 16'h0002, 32'h1, STATUS_ERROR, 1'b0, '0);
    check_access("write PASS_ERROR", 1'b1, 16'h0004, 32'h1, STATUS_ERROR, 1'b0, '0);
    check_access("write COUNTS", 1'b1, 16'h0005, 32'h1, STATUS_ERROR, 1'b0, '0);
    check_access("read 0x0006", 1'b0, 16'h0006, '0, STATUS_ERROR, 1'b0, '0);
    check_access("read 0x0008", 1'b0, 16'h0008, '0, STATUS_ERROR, 1'b0, '0);
    check_access("read 0x0100", 1'b0, 16'h0100, '0, STATUS_ERROR, 1'b0, '0);
    check_access("read 0x0FFF", 1'b0, 16'h0FFF, '0, STATUS_ERROR, 1'b0, '0);
    check_access("read tap 3", 1'b0, 16'h1300, '0, STATUS_ERROR, 1'b0, '0);
    check_access("write shadow tap 3", 1'b1, 16'h17FF, 32'h1, STATUS_ERROR, 1'b0, '0);
    check_access("read 0x1800", 1'b0, 16'h1800, '0, STATUS_ERROR, 1'b0, '0);
    check_access("read 0x2800", 1'b0, 16'h2800, '0, STATUS_ERROR, 1'b0, '0);
    check_access("read 0x3000", 1'b0, 16'h3000, '0, STATUS_ERROR, 1'b0, '0);
    check_access("read 0xFFFF", 1'b0, 16'hFFFF, '0, STATUS_ERROR, 1'b0, '0);
    check_access("write capture closed", 1'b1, 16'h2001, 32'h1, STATUS_ERROR, 1'b0, '0);
    check_access("read table closed", 1'b0, 16'h1000, '0, STATUS_BUSY, 1'b0, '0);
    check_access("write table closed", 1'b1, 16'h1201, 32'h1, STATUS_BUSY, 1'b0, '0);
    check_access("read reference closed", 1'b0, 16'h2000, '0, STATUS_BUSY, 1'b0, '0);
    check_access("read feedback closed", 1'b0, 16'h27FF, '0, STATUS_BUSY, 1'b0, '0);

    // bypass
    report("pd_active after init", pd_active == 1'b1);
    check_access("write CTRL bypass", 1'b1, 16'h0001, 32'h0000_0041, STATUS_OK, 1'b0, '0);
    report("pd_active in bypass", pd_active == 1'b0);
    check_access("write CTRL", 1'b1, 16'h0001, 32'h0000_0040, STATUS_OK, 1'b0, '0);

    // tables and captures with the gates open
    strobe(1'b1, strobe_cycle);
    ticks(4);
    check_access("read active tap 0", 1'b0, 16'h1003, '0, STATUS_OK, 1'b1, 32'h4000_0000);
    check_access("read active tap 1", 1'b0, 16'h1103, '0, STATUS_OK, 1'b1, 32'h0);
    check_access("write active tap 2", 1'b1, 16'h1205, 32'h1234_5678, STATUS_OK, 1'b0, '0);
    check_access("write shadow tap 2", 1'b1, 16'h1605, 32'h0BAD_BEEF, STATUS_OK, 1'b0, '0);
    check_access("read active tap 2", 1'b0, 16'h1205, '0, STATUS_OK, 1'b1, 32'h1234_5678);
    check_access("read shadow tap 2", 1'b0, 16'h1605, '0, STATUS_OK, 1'b1, 32'h0BAD_BEEF);
    check_access("read reference", 1'b0, 16'h2003, '0, STATUS_OK, 1'b1, 32'hEF00_0003);
    check_access("read feedback", 1'b0, 16'h27FF, '0, STATUS_OK, 1'b1, 32'hFB00_03FF);
    check_access("write feedback", 1'b1, 16'h2403, 32'h1, STATUS_ERROR, 1'b0, '0);

    // shadow during a pass
    pass_release = NEVER;
    check_access("write CTRL adapt", 1'b1, 16'h0001, 32'h0000_0042, STATUS_OK, 1'b0, '0);
    wait_for(400, UNTIL_PASS);
    check_access("read shadow in pass", 1'b0, 16'h1605, '0, STATUS_BUSY, 1'b0, '0);
    check_access("write shadow in pass", 1'b1, 16'h1400, 32'h1, STATUS_BUSY, 1'b0, '0);
    check_access("read active in pass", 1'b0, 16'h1205, '0, STATUS_OK, 1'b1, 32'h1234_5678);
    check_access("write CTRL mu in pass", 1'b1, 16'h0001, 32'h0000_0072, STATUS_OK, 1'b0, '0);
    report("mu_shift held in pass", mu_shift == 4'd4);
    read_register(16'h0002, status_word);
    report("STATUS in pass", status_word[6:0] == 7'b101_0011);
    pass_release = 0;
    wait_for(400, UNTIL_PASSED);
    ticks(2);
    report("mu_shift after pass", mu_shift == 4'd7);
    check_access("read PASS_ERROR", 1'b0, 16'h0004, '0, STATUS_OK, 1'b1, 32'hE000_0001);
    read_register(16'h0002, status_word);
    report("STATUS after pass", (status_word[31:16] == 16'd1) && (status_word[9:8] == 2'b11) && status_word[3]);

    // shadow during a refresh, after the swap at the receive strobe
    refresh_release = NEVER;
    strobe(1'b0, strobe_cycle);
    wait_for(100, UNTIL_SWAPPED);
    report("table role after swap", table_role == 1'b1);
    strobe(1'b1, strobe_cycle);
    wait_for(400, UNTIL_REFRESH);
    check_access("read shadow in refresh", 1'b0, 16'h1400, '0, STATUS_BUSY, 1'b0, '0);
    check_access("read old shadow as active", 1'b0, 16'h1205, '0, STATUS_OK, 1'b1, 32'h0BAD_BEEF);
    refresh_release = 0;

    // busy from the start of the drain
    strobe(1'b0, strobe_cycle);
    ticks(GUARD + 2);
    check_access("read table in drain", 1'b0, 16'h1000, '0, STATUS_BUSY, 1'b0, '0);
    check_access("read register in drain", 1'b0, 16'h0000, '0, STATUS_OK, 1'b1, ID_VALUE);
  endtask

  // CAPTURE ABANDON AND RETRY
  task automatic abandon_cases();
    int strobe_cycle;
    int start_monitor;
    logic [31:0] counts_word;

    start_fresh(1'b1);
    start_monitor = monitor_errors;

    // cut by the receive strobe, then completed in the next slot
    cap_latency = 100000;
    strobe(1'b1, strobe_cycle);
    ticks(150);
    strobe(1'b0, strobe_cycle);
    wait_for(400, UNTIL_CLOSED);
    cap_latency = CAP_LATENCY;
    strobe(1'b1, strobe_cycle);
    wait_for(400, UNTIL_PASSED);
    read_register(16'h0005, counts_word);
    report("capture cut by slot end", (counts_word[31:16] == 16'd1) && (pass_actions == 1)
           && (monitor_errors == start_monitor));

    // no feedback acknowledge after an obs reset: time-out, then retry
    strobe(1'b0, strobe_cycle);
    wait_for(400, UNTIL_SWAPPED);
    strobe(1'b1, strobe_cycle);
    fb_latency = 100000;
    while (!fb_req) tick();
    ticks(20);
    obs_rst_n = 1'b0;
    ticks(12);
    obs_rst_n = 1'b1;
    fb_latency = FB_LATENCY;
    for (int i = 0; (i < 6000) && (pass_actions < 2); i++) begin
      tick();
    end
    read_register(16'h0005, counts_word);
    if (!((counts_word[31:16] == 16'd2) && (pass_actions == 2))) begin
      $display("  counts %h passes %0d captures %0d", counts_word, pass_actions, cap_completions);
    end
    report("capture timed out after obs reset", (counts_word[31:16] == 16'd2) && (pass_actions == 2)
           && (monitor_errors == start_monitor));
  endtask

  // SLOW ACKNOWLEDGE RELEASE
  // Responders keep their ack long after req falls, across slot strobes and closed gates.
  task automatic slow_release_run(input string name, input int holds [0:5]);
    int strobe_cycle;
    int start_monitor;
    logic [31:0] counts_word;

    start_fresh(1'b1);
    start_monitor = monitor_errors;
    ack_hold = holds;
    for (int slot = 0; slot < 10; slot++) begin
      strobe(1'b1, strobe_cycle);
      ticks(8);
      check_access($sformatf("%s table read %0d", name, 2 * slot), 1'b0, 16'h1001, '0, STATUS_OK, 1'b1,
                   32'h4000_0000);
      check_access($sformatf("%s table read %0d", name, 2 * slot + 1), 1'b0, 16'h1101, '0, STATUS_OK, 1'b1,
                   32'h0);
      ticks(20);
      strobe(1'b0, strobe_cycle);
      ticks(250);
    end
    ack_hold = '{0, 0, 0, 0, 0, 0};
    ticks(600);
    read_register(16'h0005, counts_word);
    report(name, (pass_actions >= 2) && (swap_actions >= 2) && (counts_word[15:0] == 16'(swap_actions))
           && (monitor_errors == start_monitor));
  endtask

  // RING ACCESS ACROSS A CORE RESET
  task automatic ring_reset_cases();
    int strobe_cycle;
    int acks;

    // reset while the core waits for a table acknowledge
    start_fresh(1'b0);
    strobe(1'b1, strobe_cycle);
    ticks(4);
    ring_tbl_release = NEVER;
    fork_done = 1'b0;
    fork
      begin
        ring_access(1'b0, 16'h1001, '0, fork_status, fork_data, fork_timed_out, 60);
        fork_done = 1'b1;
      end
    join_none
    wait_for(400, UNTIL_RING_TABLE);
    checks_live = 1'b0;
    core_reset(3);
    tick();
    checks_live = 1'b1;
    ring_tbl_release = 0;
    acks = 0;
    while (!fork_done) begin
      acks += int'(cr_ack);
      tick();
    end
    report("stale request after reset not served", fork_timed_out && (acks == 0));
    check_access("access after stale request", 1'b0, 16'h0000, '0, STATUS_OK, 1'b1, ID_VALUE);

    // reset while the response is held
    rc_we <= 1'b0;
    rc_addr <= 16'h0000;
    rc_req <= 1'b1;
    while (!cr_ack) tick();
    checks_live = 1'b0;
    core_reset(3);
    tick();
    checks_live = 1'b1;
    ticks(1);
    report("response data kept through reset", cr_rdata == ID_VALUE);
    acks = 0;
    for (int i = 0; i < 200; i++) begin
      acks += int'(cr_ack);
      tick();
    end
    rc_req <= 1'b0;
    ticks(40);
    report("held request after reset not served", acks == 0);
    check_access("access after held request", 1'b0, 16'h0001, '0, STATUS_OK, 1'b1, 32'h0000_0040);

    // request raised in the first cycle after the reset ends
    rst_n = 1'b0;
    ticks(3);
    rst_n = 1'b1;
    rc_we = 1'b0;
    rc_addr = 16'h0000;
    rc_req = 1'b1;
    acks = 0;
    while ((acks < 100) && !cr_ack) begin
      tick();
      acks++;
    end
    report("request in first cycle after reset served", cr_ack && (cr_status == STATUS_OK)
           && (cr_rdata == ID_VALUE));
    report("register response on the fourth edge", acks == 4);
    rc_req = 1'b0;
    ticks(40);

    // table access latency
    strobe(1'b1, strobe_cycle);
    ticks(4);
    rc_we = 1'b0;
    rc_addr = 16'h1002;
    rc_req = 1'b1;
    acks = 0;
    while ((acks < 100) && !ring_tbl_req) begin
      tick();
      acks++;
    end
    report("table request on the fifth edge", acks == 5);
    while (!ring_tbl_ack) tick();
    tick();
    report("table response on the edge after the acknowledge", cr_ack);
    rc_req = 1'b0;
    ticks(40);

    // ring reset during a table access, then a new request
    ring_tbl_release = NEVER;
    rc_addr = 16'h1003;
    rc_req = 1'b1;
    while (!ring_tbl_req) tick();
    rc_req = 1'b0;
    ticks(30);
    rc_addr = 16'h0000;
    rc_req = 1'b1;
    ticks(20);
    report("no response while the lost access is pending", !cr_ack);
    ring_tbl_release = 0;
    for (int i = 0; (i < 100) && !cr_ack; i++) begin
      tick();
    end
    report("new request answered with its own data", cr_ack && (cr_status == STATUS_OK)
           && (cr_rdata == ID_VALUE));
    rc_req = 1'b0;
    ticks(40);
    acks = 0;

    // request raised during the reset
    acks = 0;
    rst_n = 1'b0;
    ticks(2);
    rc_req = 1'b1;
    ticks(6);
    rst_n = 1'b1;
    for (int i = 0; i < 100; i++) begin
      acks += int'(cr_ack);
      tick();
    end
    rc_req = 1'b0;
    ticks(40);
    report("request raised in reset not served", acks == 0);
    check_access("access after reset request", 1'b0, 16'h0000, '0, STATUS_OK, 1'b1, ID_VALUE);
  endtask

  // LANE INVERSION
  task automatic invert_cases();
    int strobe_cycle;

    start_fresh(1'b0);
    report("ser_invert low after reset", ser_invert === 1'b0);
    check_access("read ID", 1'b0, 16'h0000, '0, STATUS_OK, 1'b1, ID_VALUE);
    check_access("read CTRL after reset", 1'b0, 16'h0001, '0, STATUS_OK, 1'b1, 32'h0000_0040);

    // with the gates closed
    check_access("write CTRL ser_invert", 1'b1, 16'h0001, 32'h0000_0044, STATUS_OK, 1'b0, '0);
    report("ser_invert set with the gates closed", (ser_invert === 1'b1) && !gate_en_mod);
    check_access("read CTRL ser_invert", 1'b0, 16'h0001, '0, STATUS_OK, 1'b1, 32'h0000_0044);
    check_access("write LOOP_DELAY", 1'b1, 16'h0003, 32'h0000_0000, STATUS_OK, 1'b0, '0);
    check_access("write ID", 1'b1, 16'h0000, 32'h0000_0000, STATUS_ERROR, 1'b0, '0);
    report("ser_invert kept by other writes", ser_invert === 1'b1);
    check_access("write CTRL all but ser_invert", 1'b1, 16'h0001, 32'hFFFF_FFFB, STATUS_OK, 1'b0, '0);
    report("ser_invert cleared", ser_invert === 1'b0);
    check_access("read CTRL all but ser_invert", 1'b0, 16'h0001, '0, STATUS_OK, 1'b1, 32'h0000_00F3);
    check_access("write LOOP_DELAY bit 2", 1'b1, 16'h0003, 32'hFFFF_FFFF, STATUS_OK, 1'b0, '0);
    report("ser_invert kept by a LOOP_DELAY write", ser_invert === 1'b0);

    // with the gates open, then a one-cycle reset
    strobe(1'b1, strobe_cycle);
    ticks(4);
    check_access("write CTRL every bit", 1'b1, 16'h0001, 32'hFFFF_FFFF, STATUS_OK, 1'b0, '0);
    report("ser_invert set with the gates open", (ser_invert === 1'b1) && gate_en_mod);
    check_access("read CTRL every bit", 1'b0, 16'h0001, '0, STATUS_OK, 1'b1, 32'h0000_00F7);
    core_reset(1);
    report("ser_invert cleared by a reset", ser_invert === 1'b0);
    ticks(4);
    check_access("read CTRL after a reset", 1'b0, 16'h0001, '0, STATUS_OK, 1'b1, 32'h0000_0040);
    report("ser_invert follows CTRL in every cycle", (ser_invert_errors == 0) && (ser_invert_changes >= 3));
  endtask

  // ADAPT ENABLE CLEARED AND SET
  // The clear lands at a swept offset from the transmit strobe. A hold keeps one state long:
  // 1 a long capture, 2 a pass held, 3 the capture acknowledge held so that the capture
  // exchange closes late, 4 a refresh held. The bit is cleared and set again pairs times, gap
  // cycles apart, and the next slots must run a pass on a fresh capture and swap it in.
  task automatic clear_case(input int offset, input int gap, input int hold, input int pairs);
    int strobe_cycle;
    int start_monitor;
    int start_stale;
    int start_fresh_swaps;
    logic [1:0] status;
    logic [31:0] read_data;
    bit timed_out;
    bit ok;

    start_fresh(1'b1);
    start_monitor = monitor_errors;
    start_stale = stale_passes + stale_swaps;
    case (hold)
      1: cap_latency = 300;
      2: pass_release = NEVER;
      3: ack_hold = '{0, 0, 0, 120, 0, 0};
      4: refresh_release = NEVER;
      default: ;
    endcase

    strobe(1'b1, strobe_cycle);
    ticks(offset);
    for (int pair = 0; pair < pairs; pair++) begin
      ring_access(1'b1, 16'h0001, 32'h0000_0040, status, read_data, timed_out, 400);
      ticks(gap);
      ring_access(1'b1, 16'h0001, 32'h0000_0042, status, read_data, timed_out, 400);
    end
    start_fresh_swaps = fresh_swaps;
    cap_latency = CAP_LATENCY;
    pass_release = 0;
    refresh_release = 0;
    ack_hold = '{0, 0, 0, 0, 0, 0};

    for (int slot = 0; (slot < 3) && (fresh_swaps == start_fresh_swaps); slot++) begin
      ticks(700);
      strobe(1'b0, strobe_cycle);
      ticks(300);
      strobe(1'b1, strobe_cycle);
    end
    ok = (fresh_swaps > start_fresh_swaps) && (stale_passes + stale_swaps == start_stale)
         && (monitor_errors == start_monitor);
    if (!ok) begin
      $display("  offset %0d gap %0d hold %0d: fresh swaps %0d, stale %0d, monitor %0d", offset, gap, hold,
               fresh_swaps - start_fresh_swaps, stale_passes + stale_swaps - start_stale,
               monitor_errors - start_monitor);
    end
    report($sformatf("adapt_enable cleared at %0d, set after %0d, hold %0d, %0d times", offset, gap, hold, pairs),
           ok);
  endtask

  // Clear, and maybe set again, while a swap requested at the receive strobe waits for its
  // acknowledge.
  task automatic clear_in_swap_case(input bit set_while_open);
    int strobe_cycle;
    logic [1:0] status;
    logic [31:0] read_data;
    bit timed_out;
    int swaps;

    start_fresh(1'b1);
    strobe(1'b1, strobe_cycle);
    wait_for(600, UNTIL_READY);
    swap_release = NEVER;
    strobe(1'b0, strobe_cycle);
    ticks(4);
    ring_access(1'b1, 16'h0001, 32'h0000_0040, status, read_data, timed_out, 400);
    if (set_while_open) begin
      ring_access(1'b1, 16'h0001, 32'h0000_0042, status, read_data, timed_out, 400);
    end
    swap_release = 0;
    wait_for(600, UNTIL_SWAPPED);
    swaps = swap_actions;
    if (!set_while_open) begin
      strobe(1'b1, strobe_cycle);
      ticks(600);
      report("swap open at the clear completes, nothing starts after it",
             (swaps == 1) && (swap_actions == 1) && (pass_actions == 1) && !refresh_req && !pass_req);
      ring_access(1'b1, 16'h0001, 32'h0000_0042, status, read_data, timed_out, 400);
    end else begin
      report("swap open at the clear and set completes", (swaps == 1) && (swap_actions == 1));
    end
    strobe(1'b1, strobe_cycle);
    ticks(700);
    strobe(1'b0, strobe_cycle);
    for (int i = 0; (i < 600) && (swap_actions < 2); i++) begin
      tick();
    end
    report("fresh step after a clear during the swap", (swap_actions == 2) && (pass_actions == 2));
  endtask

  task automatic clear_cases();
    string names [0:7] = '{"idle", "capture wanted", "capture running", "capture closing",
                           "capture complete", "pass", "update ready", "swap open"};
    string set_names [0:4] = '{"nothing open", "old capture running", "old capture closing",
                               "old pass running", "swap open"};
    trace_file = $fopen("build/controller/adapt_trace.txt", "w");
    for (int hold = 0; hold < 5; hold++) begin
      for (int gap = 0; gap <= 200; gap += 200) begin
        for (int offset = 0; offset <= 320; offset += 8) begin
          clear_case(offset, gap, hold, 1);
        end
      end
    end
    for (int hold = 1; hold <= 3; hold += 2) begin
      for (int offset = 40; offset <= 120; offset += 8) begin
        clear_case(offset, 0, hold, 2);
      end
    end
    clear_in_swap_case(1'b0);
    clear_in_swap_case(1'b1);
    $fclose(trace_file);
    trace_file = 0;
    for (int k = 0; k < 8; k++) begin
      $display("adapt_enable cleared in state %s: %0d times", names[k], clear_states[k]);
      report($sformatf("clear in state %s", names[k]), clear_states[k] > 0);
    end
    for (int k = 0; k < 5; k++) begin
      $display("adapt_enable set with %s: %0d times", set_names[k], set_states[k]);
      report($sformatf("set with %s", set_names[k]), set_states[k] > 0);
    end
    report("no pass on a capture from before a clear", stale_passes == 0);
    report("no swap of a pass from before a clear", stale_swaps == 0);
  endtask

  // SEQUENCE
  initial begin
    ticks(4);
    obs_rst_n = 1'b1;
    run_vectors();
    for (int kind = KIND_REFRESH; kind <= KIND_RING_CAPTURE; kind++) begin
      for (int offset = -4; offset <= 2; offset++) begin
        closure_case(kind, offset);
      end
    end
    decision_cases();
    abandon_cases();
    slow_release_run("slow release of every ack", '{400, 400, 400, 400, 400, 400});
    slow_release_run("slow release of the refresh ack", '{0, 1500, 0, 0, 0, 0});
    slow_release_run("slow release of swap and pass acks", '{1500, 0, 1500, 0, 0, 0});
    ring_reset_cases();
    invert_cases();
    clear_cases();
    report("protocol monitors", monitor_errors == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000000;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
