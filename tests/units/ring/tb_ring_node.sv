// Ring node against packet steps from the ring model, with a core end model behind it.
module tb_ring_node;
  import dpd_tx_pkg::*;

  localparam int TIMEOUT_CYCLES = 1024;

  // CLOCKS
  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;

  always #5000 clk_ring = ~clk_ring;
  always #471 clk_core = ~clk_core;

  // DEVICE
  logic        rst_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        rc_req;
  logic        rc_we;
  logic [15:0] rc_addr;
  logic [31:0] rc_wdata;
  logic        cr_ack = 1'b0;
  logic [1:0]  cr_status = '0;
  logic [31:0] cr_rdata = '0;

  dpd_ring_node u_node (
    .clk            (clk_ring),
    .rst_n          (rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .rc_req         (rc_req),
    .rc_we          (rc_we),
    .rc_addr        (rc_addr),
    .rc_wdata       (rc_wdata),
    .cr_ack         (cr_ack),
    .cr_status      (cr_status),
    .cr_rdata       (cr_rdata)
  );

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk_ring) cycle <= cycle + 1;

  // CORE END MODEL
  logic        core_reset = 1'b0;
  int          core_delay = 20;
  logic        request_meta = 1'b0;
  logic        request_seen = 1'b0;
  logic        stale = 1'b1;
  logic        working = 1'b0;
  int          countdown = 0;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] memory [int];

  always @(posedge clk_core) begin
    request_meta <= rc_req;
    request_seen <= request_meta;
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      cr_ack <= 1'b0;
      working <= 1'b0;
      stale <= 1'b1;
    end else if (stale) begin
      if (!request_seen) stale <= 1'b0;
    end else if (!working && !cr_ack && request_seen) begin
      working <= 1'b1;
      countdown <= core_delay;
      held_we <= rc_we;
      held_addr <= rc_addr;
      held_wdata <= rc_wdata;
    end else if (working) begin
      if (countdown > 0) begin
        countdown <= countdown - 1;
      end else begin
        working <= 1'b0;
        cr_ack <= 1'b1;
        cr_rdata <= 32'hDEAD_0000;
        if (held_addr[15:8] == 8'hFF) begin
          cr_status <= STATUS_ERROR;
        end else if (held_addr[15:8] == 8'hFE) begin
          cr_status <= STATUS_BUSY;
        end else begin
          cr_status <= STATUS_OK;
          if (held_we) begin
            memory[int'(held_addr)] = held_wdata;
          end else if (memory.exists(int'(held_addr))) begin
            cr_rdata <= memory[int'(held_addr)];
          end else begin
            cr_rdata <= {held_addr, ~held_addr};
          end
        end
      end
    end else if (cr_ack && !request_seen) begin
      cr_ack <= 1'b0;
    end
  end

  // CROSSING CHECKS
  // The request holds its fields, lasts exactly the time-out when no acknowledge comes,
  // and never rises within a time-out of the end of a ring reset.
  longint      request_start = 0;
  longint      reset_end = -100000;
  logic        ack_during = 1'b0;
  logic        request_before = 1'b0;
  logic [48:0] fields;

  always @(posedge clk_ring) begin
    request_before <= rc_req;
    if (!rst_n) reset_end <= cycle;
    if (rc_req && !request_before) begin
      request_start <= cycle;
      ack_during <= 1'b0;
      fields <= {rc_we, rc_addr, rc_wdata};
      check(cycle - reset_end > TIMEOUT_CYCLES, "request within a time-out of the ring reset");
    end
    if (rc_req && request_before) begin
      if ({rc_we, rc_addr, rc_wdata} != fields) check(1'b0, "request fields changed");
      if (cr_ack) ack_during <= 1'b1;
    end
    if (!rc_req && request_before && rst_n) begin
      if (ack_during) begin
        check(cycle - request_start < TIMEOUT_CYCLES, "acknowledged request too long");
      end else begin
        check(cycle - request_start == TIMEOUT_CYCLES, $sformatf("time-out after %0d cycles", cycle - request_start));
      end
    end
  end

  // OUTPUT MONITOR
  typedef struct {
    int          latency;
    int          send_number;
    int          length;
    logic [7:0]  bytes [32];
  } packet_t;

  packet_t     expected [$];
  packet_t     expected_free [$];         // send_number holds the stream, order kept within a stream only
  logic [7:0]  seen [$];
  logic        cut_seen = 1'b0;
  longint      first_cycle;
  longint      sent_cycle [int];
  int          sends = 0;

  always @(posedge clk_ring) begin
    if (ring_out_valid) begin
      if (seen.size() == 0) first_cycle = cycle;
      seen.push_back(ring_out_data);
      if (!rst_n) cut_seen = 1'b1;
    end else if (seen.size() != 0) begin
      if (cut_seen || !rst_n) begin
        seen.delete();
      end else if (expected.size() == 0) begin
        free_match();
        if (!matched) check(1'b0, $sformatf("unexpected packet%s", text(seen)));
      end else begin
        packet_t want;
        bit same;
        want = expected.pop_front();
        same = want.length == seen.size();
        for (int i = 0; i < want.length && same; i++) same = want.bytes[i] == seen[i];
        begin
          logic [7:0] wanted [$];
          wanted.delete();
          for (int i = 0; i < want.length; i++) wanted.push_back(want.bytes[i]);
          check(same, $sformatf("packet%s expected%s", text(seen), text(wanted)));
        end
        if (want.latency >= 0) begin
          check(first_cycle - sent_cycle[want.send_number] == want.latency,
                $sformatf("latency %0d", first_cycle - sent_cycle[want.send_number]));
        end
      end
      seen.delete();
      cut_seen = 1'b0;
    end
    if (!rst_n && seen.size() != 0) cut_seen = 1'b1;
  end

  // Takes the seen packet off the head of the first free stream that it matches.
  bit matched;

  task automatic free_match();
    matched = 1'b0;
    for (int stream = 0; stream < 3 && !matched; stream++) begin
      int head;
      head = -1;
      for (int k = 0; k < expected_free.size() && head < 0; k++) begin
        if (expected_free[k].send_number == stream) head = k;
      end
      if (head >= 0) begin
        packet_t want;
        bit same;
        want = expected_free[head];
        same = want.length == seen.size();
        for (int i = 0; i < want.length && same; i++) same = want.bytes[i] == seen[i];
        if (same) begin
          expected_free.delete(head);
          passed++;
          matched = 1'b1;
        end
      end
    end
  endtask

  // The response queue peak, to confirm that a case made responses wait.
  int queue_peak = 0;

  always @(posedge clk_ring) begin
    if (int'(u_node.u_output.queue_count) > queue_peak) queue_peak = int'(u_node.u_output.queue_count);
  end

  function automatic string text(input logic [7:0] bytes [$]);
    string result = "";
    foreach (bytes[i]) result = {result, $sformatf(" %h", bytes[i])};
    return result;
  endfunction

  // The gap scenario fills the forward buffer to its six entries and no further.
  int buffer_peak = 0;

  always @(posedge clk_ring) begin
    if (int'(u_node.u_output.count) > buffer_peak) buffer_peak = int'(u_node.u_output.count);
  end

  // STEPS
  // A packet may start in the cycle in which reset ends, or carry a reset at byte cut_at.
  task automatic drive(input int length, input int reset_before, input int cut_at, input logic [7:0] bytes [32]);
    if (reset_before > 0) begin
      @(negedge clk_ring);
      rst_n = 1'b0;
      repeat (reset_before - 1) @(negedge clk_ring);
    end
    sends++;
    for (int i = 0; i < length; i++) begin
      @(negedge clk_ring);
      if (i == 0) sent_cycle[sends] = cycle;
      if (i == 0) rst_n = 1'b1;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      if (i == cut_at) rst_n = 1'b0;
      if (i == cut_at + 3) rst_n = 1'b1;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    rst_n = 1'b1;
  endtask

  initial begin
    string path;
    string command;
    int file;
    int value;
    int length;
    int cut_at;
    int reset_before;
    int latency;
    logic [7:0] bytes [32];

    if (!$value$plusargs("steps=%s", path)) path = "steps.txt";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);

    repeat (3) @(negedge clk_ring);
    rst_n = 1'b1;

    while ($fscanf(file, "%s", command) == 1) begin
      case (command)
        "send", "cut", "reset_send": begin
          cut_at = -10;
          reset_before = 0;
          if (command == "reset_send") void'($fscanf(file, "%d", reset_before));
          void'($fscanf(file, "%d", length));
          if (command == "cut") void'($fscanf(file, "%d", cut_at));
          for (int i = 0; i < length; i++) begin
            void'($fscanf(file, "%d", value));
            bytes[i] = value[7:0];
          end
          drive(length, reset_before, cut_at, bytes);
        end
        "expect": begin
          packet_t want;
          void'($fscanf(file, "%d %d", latency, length));
          want.latency = latency;
          want.send_number = sends + 1;
          want.length = length;
          for (int i = 0; i < length; i++) begin
            void'($fscanf(file, "%d", value));
            want.bytes[i] = value[7:0];
          end
          expected.push_back(want);
        end
        "expect_free": begin
          packet_t want;
          int stream;
          void'($fscanf(file, "%d %d", stream, length));
          want.latency = -1;
          want.send_number = stream;
          want.length = length;
          for (int i = 0; i < length; i++) begin
            void'($fscanf(file, "%d", value));
            want.bytes[i] = value[7:0];
          end
          expected_free.push_back(want);
        end
        "settle": begin
          int peak;
          void'($fscanf(file, "%d %d", value, peak));
          check(expected_free.size() == 0,
                $sformatf("%0d packets never came before step %0d", expected_free.size(), value));
          expected_free.delete();
          check(queue_peak >= peak, $sformatf("response queue peak %0d in step %0d", queue_peak, value));
          $display("free-order step %0d: response queue peak %0d", value, queue_peak);
          queue_peak = 0;
        end
        "idle": begin
          void'($fscanf(file, "%d", value));
          repeat (value) @(negedge clk_ring);
        end
        "core_delay": begin
          void'($fscanf(file, "%d", value));
          core_delay = value;
        end
        "core_reset": begin
          void'($fscanf(file, "%d", value));
          @(negedge clk_core);
          core_reset = value[0];
        end
        "ring_reset": begin
          void'($fscanf(file, "%d", value));
          @(negedge clk_ring);
          rst_n = 1'b0;
          repeat (value) @(negedge clk_ring);
          rst_n = 1'b1;
        end
        "end": begin
          check(expected.size() == 0, $sformatf("%0d packets never came", expected.size()));
          check(buffer_peak == 6, $sformatf("forward buffer peak %0d", buffer_peak));
          $display("%0d passed, %0d failed", passed, failed);
          $finish;
          break;
        end
        default: $fatal(1, "unknown step %s", command);
      endcase
    end
  end

endmodule
