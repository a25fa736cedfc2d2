`timescale 1ns/1ps

module dpd_tb_sequencer (
  input  logic   clk_core,
  input  logic   rst_core_n,
  input  logic   bb_slot,
  input  logic   bb_slot_tx,
  input  longint cycle,                       // rising edges so far, the deframer's count
  input  longint origin                       // edge that ends model cycle 0
);

  localparam int OPEN = 0;
  localparam int DRAIN = 1;
  localparam int IDLE = 2;
  localparam int CLOSED = 3;
  localparam int MAX_LINE = 64;

  // TIMING
  // Loaded from the slot timing that the chain model writes beside the vectors.
  int   guard = 8;
  int   drain_cycles = 192;
  int   init_cycles = 257;                    // init request seen to init_ack

  // SEQUENCER STATE
  // The gate enables of the controller, followed register by register from the strobes the bench
  // drives, so that the transmit tracker knows in which cycles the chain runs.
  bit   slot_q;
  bit   slot_tx_q;
  bit   transmit;
  bit   window_line [MAX_LINE];               // entry 0 newest, entry guard - 3 is the window
  int   phase;
  int   drain_count;
  bit   gates;
  bit   init_req;
  bit   init_done;
  bit   init_finished;
  bit   init_ack;
  int   init_count;

  function automatic void reset_state();
    slot_q = 1'b0;
    transmit = 1'b0;
    window_line = '{default: 1'b0};
    phase = OPEN;
    drain_count = 0;
    gates = 1'b1;
    init_req = 1'b1;
    init_done = 1'b0;
    init_finished = 1'b0;
    init_ack = 1'b0;
    init_count = 0;
  endfunction

  initial begin
    reset_state();
    slot_tx_q = 1'b0;
  end

  // The edge that ends model cycle c sees the strobe inputs of cycle c.
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1 || cycle < origin) begin
      reset_state();
      slot_tx_q = bb_slot_tx;
    end else begin
      bit transmit_strobe;
      bit window_pending;
      bit drain_start;
      bit drain_end;
      bit old_init_req;
      bit old_gates;
      int next_phase;

      transmit_strobe = slot_q && slot_tx_q;
      window_pending = transmit;
      for (int k = 0; k < guard - 3; k++) begin
        window_pending |= window_line[k];
      end
      drain_start = phase == OPEN && !window_pending && init_finished;
      drain_end = phase == DRAIN && drain_count == 0;
      old_init_req = init_req;
      old_gates = gates;

      // init exchange
      if (init_done && !init_ack) begin
        init_finished = 1'b1;
      end
      if (init_req && init_ack) begin
        init_req = 1'b0;
        init_done = 1'b1;
      end

      // phase and drain counter
      next_phase = phase;
      if (transmit_strobe) begin
        next_phase = OPEN;
      end else if (phase == OPEN) begin
        if (drain_start) begin
          next_phase = DRAIN;
          drain_count = drain_cycles - 1;
        end
      end else if (phase == DRAIN) begin
        if (drain_end) begin
          next_phase = IDLE;
        end else begin
          drain_count--;
        end
      end else begin
        next_phase = CLOSED;
      end

      // gate enables
      if (transmit_strobe) begin
        gates = 1'b1;
      end else if (phase == IDLE) begin
        gates = 1'b0;
      end
      phase = next_phase;

      // window delay line and strobe registers
      for (int k = guard - 3; k > 0; k--) begin
        window_line[k] = window_line[k - 1];
      end
      window_line[0] = transmit;
      if (slot_q) begin
        transmit = slot_tx_q;
      end
      slot_q = bb_slot;
      slot_tx_q = bb_slot_tx;

      // table side of the init exchange, clocked only while the gates are open
      if (old_gates) begin
        if (old_init_req && !init_ack) begin
          if (init_count == init_cycles - 1) begin
            init_ack = 1'b1;
          end
          init_count++;
        end else if (!old_init_req) begin
          init_ack = 1'b0;
        end
      end
    end
  end

endmodule
