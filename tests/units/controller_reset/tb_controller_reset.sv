`timescale 1ps / 1ps

// Controller leg from a random start: minimum core resets and the registers read just after them.
module tb_controller_reset;
  import dpd_tx_pkg::*;

  localparam int INIT_LATENCY = 40;
  localparam int CAP_LATENCY = 40;
  localparam int FB_LATENCY = 8;
  localparam int SHORT_LATENCY = 10;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int CORE_PERIOD = 940;
  localparam int CORE_RESET_EDGES = 2;          // minimum core reset, in clk_core edges
  localparam logic [31:0] ID_VALUE = 32'hD7D0_0101;

  // CLOCKS
  logic clk = 1'b0;
  logic clk_obs = 1'b0;
  logic clk_ring = 1'b0;

  initial forever #(CORE_PERIOD / 2) clk = ~clk;
  initial forever #1883 clk_obs = ~clk_obs;
  initial forever #5000 clk_ring = ~clk_ring;

  // CONTROLLER LEG
  // As in dpd_tx: the leg enable and its gate, the core reset synchroniser and the controller.
  logic rst_core_n = 1'b1;
  logic leg_enable;
  logic clk_ctl;
  logic rst_n;

  dpd_leg_enable u_leg_enable (
    .clk    (clk),
    .rst_n  (rst_core_n),
    .enable (leg_enable)
  );

  dpd_clock_gate u_gate_ctl (
    .clk         (clk),
    .enable      (leg_enable),
    .test_enable (1'b0),
    .gclk        (clk_ctl)
  );

  dpd_reset_sync u_reset_sync (
    .clk       (clk_ctl),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  logic        test_mode = 1'b0;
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

  dpd_controller dut (
    .clk (clk_ctl),
    .*
  );

  // TABLE STUB
  int init_count;
  int swap_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_ack <= 1'b0;
      init_count <= 0;
      swap_ack <= 1'b0;
      table_role <= 1'b0;
      ring_tbl_ack <= 1'b0;
    end else if (gate_en_tbl) begin
      if (init_req && !init_ack) begin
        init_ack <= init_count == INIT_LATENCY - 1;
        init_count <= init_count + 1;
      end else if (!init_req) begin
        init_ack <= 1'b0;
        init_count <= 0;
      end
      if (swap_req && !swap_ack) begin
        swap_ack <= 1'b1;
        table_role <= ~table_role;
        swap_count++;
      end else if (!swap_req) begin
        swap_ack <= 1'b0;
      end
      ring_tbl_ack <= ring_tbl_req;
      ring_tbl_rdata <= {5'd0, ring_tbl_addr, 16'h7AB1};
    end
  end

  // CAPTURE STUB
  int cap_count;
  int cap_latency = CAP_LATENCY;

  always @(posedge clk) begin
    if (!rst_n) begin
      cap_ack <= 1'b0;
      cap_count <= 0;
      ring_cap_ack <= 1'b0;
    end else if (gate_en_cap) begin
      if (cap_req && !cap_ack) begin
        cap_ack <= cap_count == cap_latency - 1;
        cap_count <= cap_count + 1;
      end else if (!cap_req) begin
        cap_ack <= 1'b0;
        cap_count <= 0;
      end
      ring_cap_ack <= ring_cap_req;
      ring_cap_rdata <= {ring_cap_sel ? 16'hFB00 : 16'hEF00, 6'd0, ring_cap_addr};
    end
  end

  // ADAPTATION STUB
  int refresh_wait;
  int pass_wait;
  int pass_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      refresh_ack <= 1'b0;
      pass_ack <= 1'b0;
      refresh_wait <= 0;
      pass_wait <= 0;
      pass_lag <= 2'b00;
      pass_error <= '0;
    end else if (gate_en_adp) begin
      if (refresh_req && !refresh_ack) begin
        refresh_ack <= refresh_wait == SHORT_LATENCY;
        refresh_wait <= refresh_wait + 1;
      end else if (!refresh_req) begin
        refresh_ack <= 1'b0;
        refresh_wait <= 0;
      end
      if (pass_req && !pass_ack) begin
        if (pass_wait == SHORT_LATENCY) begin
          pass_ack <= 1'b1;
          pass_count++;
          pass_lag <= 2'b11;
          pass_error <= 32'hE000_0000 + pass_count;
        end
        pass_wait <= pass_wait + 1;
      end else if (!pass_req) begin
        pass_ack <= 1'b0;
        pass_wait <= 0;
      end
    end
  end

  // OBSERVATION STUB
  logic obs_rst_n = 1'b0;
  logic fb_req_sync1;
  logic fb_req_sync2;
  int   fb_count;

  always @(posedge clk_obs) begin
    if (!obs_rst_n) begin
      fb_req_sync1 <= 1'b0;
      fb_req_sync2 <= 1'b0;
      fb_ack <= 1'b0;
      fb_idle <= 1'b1;
      fb_count <= 0;
    end else begin
      fb_req_sync1 <= fb_req;
      fb_req_sync2 <= fb_req_sync1;
      if (!fb_req_sync2) begin
        fb_ack <= 1'b0;
        fb_idle <= 1'b1;
        fb_count <= 0;
      end else if (!fb_ack) begin
        fb_idle <= 1'b0;
        fb_ack <= fb_count == FB_LATENCY - 1;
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

  // RESULTS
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

  task automatic strobe(input bit transmit);
    bb_slot = 1'b1;
    bb_slot_tx = transmit;
    tick();
    bb_slot = 1'b0;
    bb_slot_tx = 1'b0;
  endtask

  // Low for exactly two rising edges and 1.88 ns, from a random phase of the clock.
  task automatic minimum_core_reset();
    @(posedge clk);
    #(1 + $urandom_range(CORE_PERIOD - 3));
    rst_core_n = 1'b0;
    #(CORE_RESET_EDGES * CORE_PERIOD);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data, output bit timed_out);
    int waited;
    while (cr_ack_sync2) @(posedge clk_ring);
    @(posedge clk_ring);
    rc_we <= write;
    rc_addr <= address;
    rc_wdata <= data;
    rc_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_ring);
      waited++;
    end while (!cr_ack_sync2 && waited < 400);
    timed_out = !cr_ack_sync2;
    status = cr_status;
    read_data = cr_rdata;
    rc_req <= 1'b0;
    @(posedge clk_ring);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] read_data;
    bit timed_out;
    ring_access(1'b1, address, data, status, read_data, timed_out);
    report($sformatf("write 0x%04h", address), !timed_out && status == STATUS_OK);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] status;
    bit timed_out;
    ring_access(1'b0, address, '0, status, value, timed_out);
    report($sformatf("read 0x%04h", address), !timed_out && status == STATUS_OK);
  endtask

  // RESET VALUES
  // STATUS bits 0, 1 and 6 follow the table initialisation and the gates after the reset, so they
  // are left out. Every other bit of the six registers has a reset value of 0, besides mu_shift.
  localparam string NAMES [6] = '{"ID", "CTRL", "STATUS", "LOOP_DELAY", "PASS_ERROR", "COUNTS"};
  localparam logic [31:0] RESET_VALUES [6] = '{ID_VALUE, 32'h0000_0040, 32'h0, 32'h0, 32'h0, 32'h0};
  localparam logic [31:0] RESET_MASKS [6] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFBC, 32'hFFFF_FFFF,
                                              32'hFFFF_FFFF, 32'hFFFF_FFFF};

  // The first access after the reset reads register first, the others follow it.
  task automatic check_reset_values(input string when, input int first);
    logic [31:0] value;
    for (int k = 0; k < 6; k++) begin
      int index = (first + k) % 6;
      read_register(16'(index), value);
      report($sformatf("%s: %s reads 0x%08h, reset value 0x%08h under mask 0x%08h", when, NAMES[index], value,
                       RESET_VALUES[index], RESET_MASKS[index]),
             (value & RESET_MASKS[index]) == RESET_VALUES[index]);
    end
  endtask

  task automatic wait_closed(input int limit, output bit closed);
    closed = 1'b0;
    for (int i = 0; i < limit && !closed; i++) begin
      tick();
      closed = !gate_en_tbl;
    end
  endtask

  // OPERATION
  // A pass and its swap, then a capture cut by the receive strobe, so that the settings, both counts,
  // the pass count, lag and error all differ from their reset values.
  task automatic operate();
    bit closed;
    int start_passes;
    int start_swaps;
    logic [31:0] value;
    logic [31:0] counts;
    logic [31:0] status;

    wait_closed(INIT_LATENCY + 600, closed);
    report("gates closed after the reset", closed);
    write_register(16'h0003, 32'h0000_0123);
    write_register(16'h0001, 32'h0000_00F7);

    start_passes = pass_count;
    start_swaps = swap_count;
    strobe(1'b1);
    for (int i = 0; i < 6000 && pass_count == start_passes; i++) tick();
    ticks(20);
    strobe(1'b0);
    for (int i = 0; i < 2000 && swap_count == start_swaps; i++) tick();
    wait_closed(2000, closed);

    cap_latency = NEVER;
    strobe(1'b1);
    for (int i = 0; i < 2000 && !cap_req; i++) tick();
    ticks(100);
    strobe(1'b0);
    wait_closed(2000, closed);
    cap_latency = CAP_LATENCY;

    read_register(16'h0001, value);
    read_register(16'h0005, counts);
    read_register(16'h0002, status);
    report($sformatf("operation set CTRL 0x%08h, COUNTS 0x%08h, STATUS 0x%08h", value, counts, status),
           value == 32'h0000_00F7 && counts[31:16] != 0 && counts[15:0] != 0 && status[31:16] != 0
           && status[9:8] == 2'b11);
    read_register(16'h0003, value);
    report($sformatf("operation set LOOP_DELAY 0x%08h", value), value == 32'h0000_0123);
    read_register(16'h0004, value);
    report($sformatf("operation set PASS_ERROR 0x%08h", value), value[31:28] == 4'hE);
  endtask

  // SEQUENCE
  initial begin
    int first;

    // Random start: every register of the leg holds its random initial value, and the leg's own
    // gate may start closed. The observation stub is reset apart.
    $display("NOTE start: leg enable %b, pass count 0x%04h, swap count 0x%04h, abandon count 0x%04h, error 0x%08h, loop delay 0x%04h",
             leg_enable, dut.pass_count, dut.swap_count, dut.abandon_count, dut.last_error, dut.loop_delay_setting);
    repeat (3) @(posedge clk_obs);
    obs_rst_n = 1'b1;
    ticks(20);
    first = $urandom_range(5);
    minimum_core_reset();
    check_reset_values("reset from the random start", first);

    for (int slot = 0; slot < 2; slot++) begin
      for (int k = 0; k < 6; k++) begin
        operate();
        if (slot == 0) begin
          minimum_core_reset();
          check_reset_values($sformatf("reset in a receive slot, %s first", NAMES[k]), k);
        end else begin
          strobe(1'b1);
          for (int i = 0; i < 4000 && !pass_req; i++) tick();
          report("pass running in the transmit slot", pass_req);
          minimum_core_reset();
          check_reset_values($sformatf("reset in a transmit slot, %s first", NAMES[k]), k);
        end
      end
    end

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
