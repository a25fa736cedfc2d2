`timescale 1ns/1ps

module dpd_tb_invert (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic [7:0] ser_data
);

  localparam int MAX_CYCLES = 32768;

  localparam logic [3:0] EVENT_TRANSMIT_WRITE = 4'd1;
  localparam logic [3:0] EVENT_STOPPED_WRITE = 4'd2;
  localparam logic [3:0] EVENT_CORE_RESET = 4'd3;
  localparam logic [3:0] EVENT_READ_CTRL = 4'd4;
  localparam logic [3:0] EVENT_READ_ID = 4'd5;

  // EXPECTED STREAM
  // One word a model cycle: bit 10 the polarity of ser_data, bit 9 the gate enables, bit 8
  // bb_ready, bits 7:0 ser_data. Model cycles run on across the core reset.
  logic [10:0] expected [MAX_CYCLES];
  int          length = 0;
  longint      origin = 0;                    // edge that starts model cycle 0
  bit          active = 1'b0;
  int          compared = 0;
  int          mismatches = 0;
  logic [63:0] events [$];
  logic [31:0] schedule [$];

  // WRITE IN FLIGHT
  // The ring crossing decides a write somewhere between its request and its response, so while
  // a transmit-slot write is in flight ser_data may change polarity once, between two bytes.
  bit          flight = 1'b0;
  bit          flight_old = 1'b0;
  bit          flight_new = 1'b0;
  bit          flight_seen = 1'b0;
  longint      flight_start = 0;
  longint      flight_switch = 0;

  function automatic longint model_cycle();
    return dpd_tx_tb.u_deframer.cycle - origin;
  endfunction

  task automatic wait_cycle(input longint target);
    while (model_cycle() < target) begin
      @(negedge clk_core);
    end
  endtask

  // COMPARISON
  // ser_data changes at rising edges only, so it is read at the falling edge of each model cycle.
  always @(negedge clk_core) begin
    longint at;
    logic [7:0] base;
    logic [7:0] wanted;
    at = model_cycle();
    if (active && at >= 0 && at < length) begin
      wanted = expected[at][7:0];
      if (flight) begin
        base = expected[at][7:0] ^ {8{expected[at][10]}};
        if (!flight_seen && flight_new != flight_old && ser_data === (base ^ {8{flight_new}})) begin
          flight_seen = 1'b1;
          flight_switch = at;
        end
        wanted = base ^ {8{flight_seen ? flight_new : flight_old}};
      end
      compared++;
      if (ser_data !== wanted) begin
        if (mismatches < 8) begin
          $display("BENCH FAIL ser_data 0x%02h, model 0x%02h, at model cycle %0d", ser_data, wanted, at);
        end
        mismatches++;
      end
    end
  end

  task automatic take_off(input bit value);
    flight_start = model_cycle();
    flight_old = expected[flight_start + 1][10];
    flight_new = value;
    flight_seen = 1'b0;
    flight = 1'b1;
  endtask

  // The write was decided two cycles before its first complemented byte, and no earlier than
  // its request. From here on the model's own write cycle is behind, so the stream is exact.
  task automatic land(input string what);
    longint at;
    at = model_cycle();
    flight = 1'b0;
    if (flight_new == flight_old) begin
      return;
    end
    dpd_tx_tb.check(flight_seen, $sformatf("%s: ser_data kept its polarity", what));
    if (flight_seen) begin
      dpd_tx_tb.check(flight_switch - 2 >= flight_start,
                      $sformatf("%s: polarity changed in model cycle %0d, before the write started in %0d", what,
                                flight_switch, flight_start));
      $display("NOTE %s: started in model cycle %0d, decided in %0d, complemented from %0d", what, flight_start,
               flight_switch - 2, flight_switch);
    end
    dpd_tx_tb.check(at < length && expected[at][10] == flight_new,
                    $sformatf("%s: answered in model cycle %0d, before the model's polarity changed", what, at));
  endtask

  // FILES
  task automatic load_files(input string cases);
    bit found;
    logic [31:0] samples [$];
    dpd_tx_tb.read_words({cases, "/invert_bb.hex"}, found);
    dpd_tx_tb.check(found, "no input vectors for the invert run");
    foreach (dpd_tx_tb.file_words[k]) begin
      samples.push_back(dpd_tx_tb.file_words[k][31:0]);
    end
    dpd_tx_tb.u_deframer.load(samples);

    dpd_tx_tb.read_words({cases, "/invert_ports.hex"}, found);
    dpd_tx_tb.check(found && dpd_tx_tb.file_words.size() <= MAX_CYCLES, "no model stream for the invert run");
    length = found ? dpd_tx_tb.file_words.size() : 0;
    foreach (dpd_tx_tb.file_words[k]) begin
      if (k < MAX_CYCLES) begin
        expected[k] = dpd_tx_tb.file_words[k][10:0];
      end
    end

    dpd_tx_tb.read_words({cases, "/invert_events.hex"}, found);
    dpd_tx_tb.check(found, "no ring accesses for the invert run");
    events = dpd_tx_tb.file_words;

    dpd_tx_tb.read_words({cases, "/invert_schedule.hex"}, found);
    dpd_tx_tb.check(found, "no schedule for the invert run");
    schedule.delete();
    foreach (dpd_tx_tb.file_words[k]) begin
      schedule.push_back(dpd_tx_tb.file_words[k][31:0]);
    end
  endtask

  // Strobes and supply at model cycles counted from the release, as the boot's schedule is.
  task automatic load_schedule();
    foreach (schedule[k]) begin
      longint at;
      at = origin + longint'(schedule[k][23:0]);
      case (schedule[k][31:28])
        4'd1: dpd_tx_tb.u_deframer.strobe_at(at, schedule[k][24]);
        4'd2: dpd_tx_tb.u_deframer.supply_at(at, schedule[k][24]);
        4'd3: dpd_tx_tb.u_deframer.paced = schedule[k][24];
        default: dpd_tx_tb.fail($sformatf("unknown schedule entry 0x%08h", schedule[k]));
      endcase
    end
  endtask

  // RING ACCESSES
  task automatic stopped_write(input logic [31:0] data);
    logic [31:0] status;
    dpd_tx_tb.read_status(status);
    dpd_tx_tb.check(status[dpd_tx_tb.ST_GATES_OPEN] === 1'b0,
                    $sformatf("gates open before the write of CTRL in model cycle %0d", model_cycle()));
    dpd_tx_tb.reg_write(dpd_tx_tb.REG_CTRL, data);
    dpd_tx_tb.read_status(status);
    dpd_tx_tb.check(status[dpd_tx_tb.ST_GATES_OPEN] === 1'b0,
                    $sformatf("gates open after the write of CTRL in model cycle %0d", model_cycle()));
  endtask

  task automatic core_reset(input longint first_edge);
    longint restart;
    wait_cycle(first_edge - 2);
    dpd_tx_tb.u_clocks.core_reset(dpd_tx_tb.CORE_RESET_CYCLES);
    dpd_tx_tb.release_edge = dpd_tx_tb.u_deframer.cycle;
    dpd_tx_tb.origin = dpd_tx_tb.release_edge + dpd_tx_tb.RESET_SYNC_EDGES;
    restart = dpd_tx_tb.origin - origin;
    dpd_tx_tb.check(restart == first_edge + dpd_tx_tb.CORE_RESET_CYCLES + 1,
                    $sformatf("out of the core reset in model cycle %0d, the model restarts in %0d", restart,
                              first_edge + dpd_tx_tb.CORE_RESET_CYCLES + 1));
  endtask

  // RUN
  task automatic run();
    string cases;
    logic [31:0] data;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    load_files(cases);

    fork
      dpd_tx_tb.boot();
      begin
        @(posedge rst_core_n);
        @(negedge clk_core);
        origin = dpd_tx_tb.origin;
        load_schedule();
        active = 1'b1;
      end
    join

    foreach (events[k]) begin
      logic [3:0] kind;
      longint at;
      string what;
      kind = events[k][63:60];
      at = longint'(events[k][59:32]);
      what = $sformatf("CTRL write 0x%08h in model cycle %0d", events[k][31:0], at);
      if (at > 0) begin
        dpd_tx_tb.check(model_cycle() <= at - 2, $sformatf("ring access for model cycle %0d comes in %0d", at,
                                                          model_cycle()));
      end
      case (kind)
        EVENT_TRANSMIT_WRITE: begin
          wait_cycle(at);
          take_off(events[k][2]);
          dpd_tx_tb.reg_write(dpd_tx_tb.REG_CTRL, events[k][31:0]);
          land(what);
        end
        EVENT_STOPPED_WRITE: begin
          wait_cycle(at);
          stopped_write(events[k][31:0]);
        end
        EVENT_CORE_RESET: core_reset(at);
        EVENT_READ_CTRL: begin
          wait_cycle(at);
          dpd_tx_tb.reg_read(dpd_tx_tb.REG_CTRL, data);
          dpd_tx_tb.expect_word(data, events[k][31:0], $sformatf("CTRL in model cycle %0d", model_cycle()));
        end
        EVENT_READ_ID: begin
          wait_cycle(at);
          dpd_tx_tb.reg_read(dpd_tx_tb.REG_ID, data);
          dpd_tx_tb.expect_word(data, events[k][31:0], $sformatf("ID in model cycle %0d", model_cycle()));
        end
        default: dpd_tx_tb.fail($sformatf("unknown ring access 0x%016h", events[k]));
      endcase
    end

    wait_cycle(length + 1);
    dpd_tx_tb.check(compared == length, $sformatf("ser_data compared in %0d of %0d model cycles", compared, length));
    dpd_tx_tb.check(mismatches == 0, $sformatf("%0d ser_data mismatches against the model", mismatches));
    $display("NOTE invert: %0d model cycles compared, %0d mismatches", compared, mismatches);
  endtask

endmodule
