// Slot sequencer turning the slot strobes into the window, the drain, the idle word and the region clock enables.
module dpd_slot_sequencer
  import dpd_tx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic bb_slot,
  input  logic bb_slot_tx,
  input  logic init_finished,

  output logic slot_strobe,                 // registered strobe of either type
  output logic transmit,                    // transmit slot level, unshifted
  output logic window,
  output logic ser_idle,
  output logic gates_open,
  output logic access_open,                 // gates open and no drain started

  output logic gate_en_tbl,
  output logic gate_en_mod,
  output logic gate_en_cap,
  output logic gate_en_adp,
  output logic gate_en_obs
);

  // Guard and drain. DRAIN_CYCLES is a placeholder derived from the planned chain latency.
  localparam int GUARD = 8;
  localparam int DRAIN_CYCLES = 192;
  localparam int WINDOW_DELAY = GUARD - 2;  // the port register and the slot level take two
  localparam int DRAIN_W = $clog2(DRAIN_CYCLES);
  localparam logic [DRAIN_W-1:0] DRAIN_LOAD = DRAIN_W'(DRAIN_CYCLES - 1);

  typedef enum logic [1:0] {
    PHASE_OPEN,
    PHASE_DRAIN,
    PHASE_IDLE,
    PHASE_CLOSED
  } phase_t;

  // SLOT STROBE PORT REGISTERS
  logic slot_q;
  logic slot_tx_q;                          // qualified by slot_q, no reset

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
    end else begin
      slot_q <= bb_slot;
    end
  end

  always_ff @(posedge clk) begin
    slot_tx_q <= bb_slot_tx;
  end

  logic transmit_strobe;

  assign transmit_strobe = slot_q & slot_tx_q;
  assign slot_strobe = slot_q;

  // TRANSMIT LEVEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transmit <= 1'b0;
    end else if (slot_q) begin
      transmit <= slot_tx_q;
    end
  end

  // WINDOW DELAY LINE
  // A delay line rather than a counter keeps the window an exact shifted copy of the slot,
  // however close two strobes come.
  logic [WINDOW_DELAY-1:0] window_line;
  logic window_pending;
  logic window_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_line <= '0;
    end else begin
      window_line <= {window_line[WINDOW_DELAY-2:0], transmit};
    end
  end

  assign window = window_line[WINDOW_DELAY-1];
  assign window_next = window_line[WINDOW_DELAY-2];
  assign window_pending = transmit | (|window_line[WINDOW_DELAY-2:0]);

  // PHASE AND DRAIN COUNTER
  phase_t phase;
  logic [DRAIN_W-1:0] drain_count;
  logic drain_start;
  logic drain_end;

  assign drain_start = (phase == PHASE_OPEN) & ~window_pending & init_finished;
  assign drain_end = (phase == PHASE_DRAIN) & (drain_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_OPEN;
      drain_count <= '0;
    end else if (transmit_strobe) begin
      phase <= PHASE_OPEN;
    end else begin
      case (phase)
        PHASE_OPEN: begin
          if (drain_start) begin
            phase <= PHASE_DRAIN;
            drain_count <= DRAIN_LOAD;
          end
        end
        PHASE_DRAIN: begin
          if (drain_end) begin
            phase <= PHASE_IDLE;
          end else begin
            drain_count <= drain_count - 1'b1;
          end
        end
        PHASE_IDLE: begin
          phase <= PHASE_CLOSED;
        end
        default: begin
          phase <= PHASE_CLOSED;
        end
      endcase
    end
  end

  assign access_open = (phase == PHASE_OPEN);

  // IDLE WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ser_idle <= 1'b1;
    end else if (window_next) begin
      ser_idle <= 1'b0;
    end else if (drain_end & ~transmit_strobe) begin
      ser_idle <= 1'b1;
    end
  end

  // GATE ENABLES
  // One register per gate with nothing after it. All open during reset, so that the
  // synchronous reset reaches every region.
  logic gates_next;
  // One register for each gate, kept apart by synthesis, so that each one can be placed beside its gate.
  (* keep *) logic gate_tbl_q;
  (* keep *) logic gate_mod_q;
  (* keep *) logic gate_cap_q;
  (* keep *) logic gate_adp_q;
  (* keep *) logic gate_obs_q;

  always_comb begin
    gates_next = gates_open;
    if (transmit_strobe) begin
      gates_next = 1'b1;
    end else if (phase == PHASE_IDLE) begin
      gates_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gates_open <= 1'b1;
      gate_tbl_q <= 1'b1;
      gate_mod_q <= 1'b1;
      gate_cap_q <= 1'b1;
      gate_adp_q <= 1'b1;
      gate_obs_q <= 1'b1;
    end else begin
      gates_open <= gates_next;
      gate_tbl_q <= gates_next;
      gate_mod_q <= gates_next;
      gate_cap_q <= gates_next;
      gate_adp_q <= gates_next;
      gate_obs_q <= gates_next;
    end
  end

  assign gate_en_tbl = gate_tbl_q;
  assign gate_en_mod = gate_mod_q;
  assign gate_en_cap = gate_cap_q;
  assign gate_en_adp = gate_adp_q;
  assign gate_en_obs = gate_obs_q;

endmodule
