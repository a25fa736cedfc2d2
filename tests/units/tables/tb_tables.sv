// Tables region bench: ingress, predistorter, table ports, init, swap and ring access.
module tb_tables;
  timeunit 1ns;
  timeprecision 100ps;

  import dpd_tx_pkg::*;

  localparam int STREAM_LENGTH = 640;
  localparam int RING_WRITES = 12;
  localparam int SWAP_AT_1 = 150;
  localparam int SWAP_AT_2 = 300;
  localparam int BYPASS_FROM = 380;
  localparam int BYPASS_TO = 420;
  localparam int PAUSE_AT = 500;
  localparam int PAUSE_CYCLES = 14;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  int   cycle;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // DUT
  logic [15:0]  bb_i;
  logic [15:0]  bb_q;
  logic         bb_valid;
  logic         bb_ready;
  logic         window;
  logic [1:0]   sample_phase;
  logic         x_valid;
  logic [15:0]  x_i;
  logic [15:0]  x_q;
  logic         underrun;
  logic         pd_active;
  logic         init_req;
  logic         init_ack;
  logic         swap_req;
  logic         swap_ack;
  logic         table_role;
  logic [5:0]   adp_tbl_req;
  logic [5:0]   adp_tbl_we;
  logic [47:0]  adp_tbl_addr;
  logic [191:0] adp_tbl_wdata;
  logic [191:0] tbl_adp_rdata;
  logic         ring_tbl_req;
  logic         ring_tbl_we;
  logic [10:0]  ring_tbl_addr;
  logic [31:0]  ring_tbl_wdata;
  logic         ring_tbl_ack;
  logic [31:0]  ring_tbl_rdata;
  logic         z_valid;
  logic [15:0]  z_i;
  logic [15:0]  z_q;

  dpd_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .bb_i         (bb_i),
    .bb_q         (bb_q),
    .bb_valid     (bb_valid),
    .bb_ready     (bb_ready),
    .window       (window),
    .sample_phase (sample_phase),
    .x_valid      (x_valid),
    .x_i          (x_i),
    .x_q          (x_q),
    .underrun     (underrun)
  );

  dpd_predistorter u_predistorter (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .pd_active      (pd_active),
    .sample_phase   (sample_phase),
    .x_valid        (x_valid),
    .x_i            (x_i),
    .x_q            (x_q),
    .init_req       (init_req),
    .init_ack       (init_ack),
    .swap_req       (swap_req),
    .swap_ack       (swap_ack),
    .table_role     (table_role),
    .adp_tbl_req    (adp_tbl_req),
    .adp_tbl_we     (adp_tbl_we),
    .adp_tbl_addr   (adp_tbl_addr),
    .adp_tbl_wdata  (adp_tbl_wdata),
    .tbl_adp_rdata  (tbl_adp_rdata),
    .ring_tbl_req   (ring_tbl_req),
    .ring_tbl_we    (ring_tbl_we),
    .ring_tbl_addr  (ring_tbl_addr),
    .ring_tbl_wdata (ring_tbl_wdata),
    .ring_tbl_ack   (ring_tbl_ack),
    .ring_tbl_rdata (ring_tbl_rdata),
    .z_valid        (z_valid),
    .z_i            (z_i),
    .z_q            (z_q)
  );

  // VECTORS
  logic [31:0] loaded [6*256];
  logic [31:0] ring_writes [2*RING_WRITES];
  logic [31:0] stream [STREAM_LENGTH];
  string       directory;
  int          ingress_file;
  int          x_file;
  int          z_file;

  // RESULTS
  int checks [string];
  int errors [string];

  function automatic void expect_true(string name, bit ok, string message);
    if (!checks.exists(name)) begin
      checks[name] = 0;
      errors[name] = 0;
    end
    checks[name]++;
    if (!ok) begin
      if (errors[name] < 5) $display("FAIL %s cycle %0d: %s", name, cycle, message);
      errors[name]++;
    end
  endfunction

  // TABLE CONTENTS SEEN BY THE BENCH
  logic [31:0] table_model [6][256];

  function automatic logic [31:0] init_word(int number);
    return (number / 2 == 0) ? {GAIN_UNITY, 16'h0000} : 32'h0;
  endfunction

  function automatic int physical(logic [10:0] address, logic role);
    return 2 * int'(address[9:8]) + int'(address[10] ^ role);
  endfunction

  // ADAPTATION PORT DRIVER
  // Issues queued accesses in order, one a cycle, never in a predistorter slot.
  typedef struct packed {
    logic [2:0]  number;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
  } adp_op_t;

  typedef struct packed {
    int          due;
    logic [2:0]  number;
    logic [31:0] data;
  } adp_check_t;

  adp_op_t    adp_queue [$];
  adp_check_t adp_checks [$];
  int         adp_last_issue;
  string      adp_test;

  function automatic bit slot_free(int number);
    return !((number % 2) == int'(table_role) && int'(sample_phase) == number / 2);
  endfunction

  function automatic void adp_push(int number, bit write, int address, logic [31:0] data);
    adp_op_t op;
    op.number = 3'(number);
    op.write = write;
    op.address = 8'(address);
    op.data = data;
    adp_queue.push_back(op);
  endfunction

  always @(negedge clk) begin
    adp_op_t    op;
    adp_check_t expected;
    adp_tbl_req = '0;
    adp_tbl_we = '0;
    if (rst_n && !init_req && adp_queue.size() > 0 && slot_free(int'(adp_queue[0].number))) begin
      op = adp_queue.pop_front();
      adp_tbl_req[op.number] = 1'b1;
      adp_tbl_we[op.number] = op.write;
      adp_tbl_addr[8*op.number +: 8] = op.address;
      adp_tbl_wdata[32*op.number +: 32] = op.data;
      adp_last_issue = cycle;
      if (op.write) begin
        table_model[op.number][op.address] = op.data;
      end else begin
        expected.due = cycle + TABLE_READ_LATENCY;
        expected.number = op.number;
        expected.data = table_model[op.number][op.address];
        adp_checks.push_back(expected);
      end
    end
  end

  task automatic adp_drain();
    while (adp_queue.size() > 0 || adp_checks.size() > 0) @(negedge clk);
  endtask

  // RING DRIVER
  task automatic ring_access(input bit write, input logic [10:0] address, input logic [31:0] data,
                             output logic [31:0] rdata, output int ack_cycle);
    @(negedge clk);
    ring_tbl_req = 1'b1;
    ring_tbl_we = write;
    ring_tbl_addr = address;
    ring_tbl_wdata = data;
    do @(negedge clk); while (!ring_tbl_ack);
    ack_cycle = cycle;
    rdata = ring_tbl_rdata;
    ring_tbl_req = 1'b0;
    do @(negedge clk); while (ring_tbl_ack);
  endtask

  task automatic ring_read_check(string name, logic [10:0] address);
    logic [31:0] rdata;
    int          ack_cycle;
    logic        role_before;
    role_before = table_role;
    ring_access(1'b0, address, 32'h0, rdata, ack_cycle);
    // Across a swap either copy is a correct answer.
    expect_true(name, rdata === table_model[physical(address, table_role)][address[7:0]]
                      || (role_before != table_role && rdata === table_model[physical(address, role_before)][address[7:0]]),
                $sformatf("ring read %h got %h", address, rdata));
  endtask

  task automatic ring_write(logic [10:0] address, logic [31:0] data);
    logic [31:0] rdata;
    int          ack_cycle;
    ring_access(1'b1, address, data, rdata, ack_cycle);
    table_model[physical(address, table_role)][address[7:0]] = data;
  endtask

  // Keeps one table busy with adaptation accesses while the ring asks for it. The ring entry is
  // outside the adaptation's entries, and it must be served in the first free cycle after them.
  task automatic ring_meets_adaptation(int number, bit adp_write, bit ring_write_access, logic [10:0] address,
                                       logic [31:0] data);
    logic [31:0] rdata;
    int          ack_cycle;
    for (int k = 0; k < 48; k++) begin
      adp_push(number, adp_write, (k * 7 + 3) % 256, $urandom);
    end
    ring_access(ring_write_access, address, data, rdata, ack_cycle);
    expect_true("ring_waits", ack_cycle - TABLE_READ_LATENCY - 1 > adp_last_issue
                              && ack_cycle - TABLE_READ_LATENCY - 1 <= adp_last_issue + 2,
                $sformatf("ring ack %0d, last adaptation access %0d", ack_cycle, adp_last_issue));
    if (ring_write_access) begin
      table_model[physical(address, table_role)][address[7:0]] = data;
    end else begin
      expect_true("ring_waits", rdata === table_model[physical(address, table_role)][address[7:0]],
                  $sformatf("ring read %h got %h", address, rdata));
    end
    adp_drain();
  endtask

  // DEFRAMER
  int stream_position;
  bit stream_enable;
  int pause;

  always @(negedge clk) begin
    bb_valid = stream_enable && stream_position < STREAM_LENGTH && pause == 0;
    {bb_i, bb_q} = stream[stream_position < STREAM_LENGTH ? stream_position : 0];
    if (pause > 0) pause--;
  end

  // MONITOR
  logic previous_role;
  logic previous_phase_3;
  logic previous_ack;
  logic previous_rst_n = 1'b0;

  always @(posedge clk) begin
    adp_check_t expected;
    if (rst_n && !previous_rst_n) begin
      $fdisplay(ingress_file, "reset");
      $fdisplay(x_file, "reset");
      $fdisplay(z_file, "reset");
    end
    if (rst_n) begin
      $fdisplay(ingress_file, "%0x %0x %0x %0x %0x %0x %0x %0x %0x", cycle, bb_valid, {bb_i, bb_q}, window,
                bb_ready, sample_phase, x_valid, {x_i, x_q}, underrun);
      if (x_valid) $fdisplay(x_file, "%0x %0x %0x %0x", cycle, {x_i, x_q}, pd_active, table_role);
      if (z_valid) $fdisplay(z_file, "%0x %0x", cycle, {z_i, z_q});
      if (bb_valid && bb_ready) stream_position++;

      while (adp_checks.size() > 0 && adp_checks[0].due == cycle) begin
        expected = adp_checks.pop_front();
        expect_true(adp_test, tbl_adp_rdata[32*expected.number +: 32] === expected.data,
                    $sformatf("table %0d read %h expected %h", expected.number,
                              tbl_adp_rdata[32*expected.number +: 32], expected.data));
      end

      if (table_role !== previous_role && previous_rst_n) begin
        expect_true("swap", previous_phase_3 && swap_ack && !previous_ack, "role changed outside a sample boundary");
      end
      if (swap_ack && !previous_ack) begin
        expect_true("swap", table_role !== previous_role, "ack without a role change");
      end
    end
    previous_rst_n <= rst_n;
    previous_role <= table_role;
    previous_phase_3 <= sample_phase == 2'd3;
    previous_ack <= swap_ack;
    cycle <= cycle + 1;
  end

  // SEQUENCE
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic swap_tables();
    int start;
    @(negedge clk);
    swap_req = 1'b1;
    start = cycle;
    do @(negedge clk); while (!swap_ack);
    expect_true("swap", cycle - start <= 4, $sformatf("swap took %0d cycles", cycle - start));
    swap_req = 1'b0;
    do @(negedge clk); while (swap_ack);
  endtask

  initial begin
    int          start;
    logic [31:0] rdata;
    int          ack_cycle;

    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    $readmemh({directory, "/tables.hex"}, loaded);
    $readmemh({directory, "/ring_writes.hex"}, ring_writes);
    $readmemh({directory, "/stream.hex"}, stream);
    ingress_file = $fopen({directory, "/ingress_trace.txt"}, "w");
    x_file = $fopen({directory, "/x_trace.txt"}, "w");
    z_file = $fopen({directory, "/z_trace.txt"}, "w");

    cycle = 0;
    rst_n = 1'b0;
    window = 1'b0;
    pd_active = 1'b0;
    init_req = 1'b0;
    swap_req = 1'b0;
    ring_tbl_req = 1'b0;
    ring_tbl_we = 1'b0;
    ring_tbl_addr = '0;
    ring_tbl_wdata = '0;
    adp_tbl_addr = '0;
    adp_tbl_wdata = '0;
    stream_position = 0;
    stream_enable = 1'b0;
    pause = 0;
    adp_test = "table_access";
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(5);

    // Init, with a ring read that must wait for it
    init_req = 1'b1;
    start = cycle;
    fork
      begin
        ring_access(1'b0, {1'b1, 2'd1, 8'd7}, 32'h0, rdata, ack_cycle);
        expect_true("init", rdata === 32'h0 && ack_cycle >= start + 257 + TABLE_READ_LATENCY + 1,
                    $sformatf("ring read during init: %h at %0d", rdata, ack_cycle));
      end
      begin
        do @(negedge clk); while (!init_ack);
        expect_true("init", cycle - start == 257, $sformatf("init took %0d cycles", cycle - start));
        init_req = 1'b0;
        do @(negedge clk); while (init_ack);
      end
    join
    for (int t = 0; t < 6; t++) begin
      for (int e = 0; e < 256; e++) begin
        table_model[t][e] = init_word(t);
        adp_push(t, 1'b0, e, 32'h0);
      end
    end
    adp_test = "init";
    adp_drain();

    // Table load and read back through the adaptation port
    adp_test = "table_access";
    for (int t = 0; t < 6; t++) begin
      for (int e = 0; e < 256; e++) adp_push(t, 1'b1, e, loaded[256*t + e]);
    end
    for (int t = 0; t < 6; t++) begin
      for (int e = 0; e < 256; e++) adp_push(t, 1'b0, e, 32'h0);
    end
    adp_drain();

    // Ring writes and reads
    for (int k = 0; k < RING_WRITES; k++) ring_write(ring_writes[2*k][10:0], ring_writes[2*k+1]);
    for (int k = 0; k < RING_WRITES; k++) ring_read_check("table_access", ring_writes[2*k][10:0]);

    // Ring access meeting the adaptation on an active and on a shadow table
    ring_meets_adaptation(2, 1'b0, 1'b0, {1'b0, 2'd1, 8'd77}, 32'h0);
    ring_meets_adaptation(5, 1'b0, 1'b0, {1'b1, 2'd2, 8'd13}, 32'h0);

    // Stream with swaps, a bypass stretch and an underrun
    adp_test = "table_access";
    pd_active = 1'b1;
    window = 1'b1;
    stream_enable = 1'b1;
    fork
      begin
        wait (stream_position >= SWAP_AT_1);
        swap_tables();
        wait (stream_position >= SWAP_AT_2);
        swap_tables();
      end
      begin
        wait (stream_position >= BYPASS_FROM);
        while (stream_position < BYPASS_TO) begin
          wait_cycles($urandom_range(1, 9));
          pd_active = !pd_active;
        end
        @(negedge clk);
        pd_active = 1'b1;
      end
      begin
        wait (stream_position >= PAUSE_AT);
        @(negedge clk);
        expect_true("underrun", !underrun, "underrun before the pause");
        pause = PAUSE_CYCLES;
        wait_cycles(PAUSE_CYCLES + 8);
        expect_true("underrun", underrun, "no underrun after the pause");
      end
      begin
        while (stream_position < STREAM_LENGTH) begin
          @(negedge clk);
          if (adp_queue.size() < 2 && $urandom_range(0, 1) == 0) adp_push($urandom_range(0, 5), 1'b0, $urandom_range(0, 255), 32'h0);
        end
      end
      begin
        while (stream_position < STREAM_LENGTH) begin
          ring_read_check("ring_waits", {1'($urandom_range(0, 1)), 2'($urandom_range(0, 2)), 8'($urandom_range(0, 255))});
        end
      end
    join
    adp_drain();
    wait_cycles(16);
    window = 1'b0;
    wait_cycles(40);
    pd_active = 1'b0;
    wait_cycles(40);

    // One-cycle core reset in mid-stream, with pd_active held high, so that the first samples
    // after it show the zero history
    stream_position = 0;
    pd_active = 1'b1;
    window = 1'b1;
    wait (stream_position >= 60);
    wait_cycles(1 + $urandom_range(0, 3));
    rst_n = 1'b0;
    wait_cycles(1);
    rst_n = 1'b1;
    wait (stream_position >= 200);
    wait_cycles(16);
    window = 1'b0;
    wait_cycles(40);
    pd_active = 1'b0;
    wait_cycles(8);

    // Ring write meeting adaptation writes on a shadow table, then read back
    ring_meets_adaptation(1, 1'b1, 1'b1, {1'b1, 2'd0, 8'd200}, 32'h1234_5678);
    for (int e = 0; e < 256; e++) adp_push(1, 1'b0, e, 32'h0);
    adp_drain();
    ring_read_check("ring_waits", {1'b1, 2'd0, 8'd200});
    wait_cycles(8);

    $fclose(ingress_file);
    $fclose(x_file);
    $fclose(z_file);
    foreach (checks[name]) $display("RESULT %s checks %0d errors %0d", name, checks[name], errors[name]);
    $finish;
  end

endmodule
