# Equal to the localparams of dpd_slot_sequencer, which the unit test checks.
GUARD = 8
DRAIN_CYCLES = 192

PHASE_OPEN = 0
PHASE_DRAIN = 1
PHASE_IDLE = 2
PHASE_CLOSED = 3


class SlotSequencer:
    """Registers of the slot sequencer and of the init exchange's controller side."""

    def __init__(self, guard=GUARD, drain_cycles=DRAIN_CYCLES):
        self.guard = guard
        self.drain_cycles = drain_cycles
        self.window_delay = guard - 2
        self.reset()

    def reset(self):
        self.slot_q = 0
        self.slot_tx_q = 0
        self.transmit = 0
        self.window_line = [0] * self.window_delay
        self.phase = PHASE_OPEN
        self.drain_count = 0
        self.ser_idle = 1
        self.gates = 1
        self.init_req = 1
        self.init_done = 0
        self.init_finished = 0

    def outputs(self):
        return {
            "window": self.window_line[-1],
            "ser_idle": self.ser_idle,
            "gates": self.gates,
            "phase": self.phase,
            "transmit": self.transmit,
            "access_open": int(self.phase == PHASE_OPEN),
            "init_req": self.init_req,
            "init_finished": self.init_finished,
        }

    def step(self, bb_slot, bb_slot_tx, init_ack, rst_n=1):
        """Advance one edge with the inputs of the current cycle."""
        if not rst_n:
            self.reset()
            self.slot_tx_q = bb_slot_tx
            return

        transmit_strobe = self.slot_q and self.slot_tx_q
        window_next = self.window_line[-2]
        window_pending = self.transmit or any(self.window_line[:-1])
        drain_start = self.phase == PHASE_OPEN and not window_pending and self.init_finished
        drain_end = self.phase == PHASE_DRAIN and self.drain_count == 0

        # init exchange, controller side
        init_req = self.init_req
        init_done = self.init_done
        init_finished = self.init_finished
        if self.init_req and init_ack:
            init_req = 0
            init_done = 1
        if self.init_done and not init_ack:
            init_finished = 1

        # phase and drain counter
        phase = self.phase
        drain_count = self.drain_count
        if transmit_strobe:
            phase = PHASE_OPEN
        elif self.phase == PHASE_OPEN:
            if drain_start:
                phase = PHASE_DRAIN
                drain_count = self.drain_cycles - 1
        elif self.phase == PHASE_DRAIN:
            if drain_end:
                phase = PHASE_IDLE
            else:
                drain_count = self.drain_count - 1
        else:
            phase = PHASE_CLOSED

        # idle word
        ser_idle = self.ser_idle
        if window_next:
            ser_idle = 0
        elif drain_end and not transmit_strobe:
            ser_idle = 1

        # gate enables
        gates = self.gates
        if transmit_strobe:
            gates = 1
        elif self.phase == PHASE_IDLE:
            gates = 0

        # slot level and window delay line
        transmit = self.slot_tx_q if self.slot_q else self.transmit
        self.window_line = [self.transmit] + self.window_line[:-1]

        self.slot_q = bb_slot
        self.slot_tx_q = bb_slot_tx
        self.transmit = transmit
        self.phase = phase
        self.drain_count = drain_count
        self.ser_idle = ser_idle
        self.gates = gates
        self.init_req = init_req
        self.init_done = init_done
        self.init_finished = init_finished


class InitResponder:
    """Table block side of the init exchange, answering after a fixed number of clocked cycles."""

    def __init__(self, latency):
        self.latency = latency
        self.reset()

    def reset(self):
        self.ack = 0
        self.count = 0

    def step(self, init_req, clocked, rst_n=1):
        if not rst_n:
            self.reset()
            return
        if not clocked:
            return
        if init_req and not self.ack:
            if self.count == self.latency - 1:
                self.ack = 1
            self.count += 1
        elif not init_req:
            self.ack = 0


def run(stimulus, init_latency, guard=GUARD, drain_cycles=DRAIN_CYCLES):
    """Return the sequencer outputs for each cycle.

    stimulus is a list of (rst_n, bb_slot, bb_slot_tx) per cycle, cycle 0 being the first
    cycle after a reset. An output of cycle c is the register value taken at edge c, and the
    inputs of cycle c are sampled at edge c + 1. A gated region's registers take a new value
    at the end of cycle c exactly when "gates" is 1 in cycle c. init_latency is the number of
    clocked cycles that the table block takes from seeing init_req to raising init_ack.
    """
    sequencer = SlotSequencer(guard, drain_cycles)
    responder = InitResponder(init_latency)
    trace = []
    for rst_n, bb_slot, bb_slot_tx in stimulus:
        outputs = sequencer.outputs()
        outputs["init_ack"] = responder.ack
        trace.append(outputs)
        init_req = sequencer.init_req
        clocked = sequencer.gates
        init_ack = responder.ack
        sequencer.step(bb_slot, bb_slot_tx, init_ack, rst_n)
        responder.step(init_req, clocked, rst_n)
    return trace


def slot_timing(guard=GUARD, drain_cycles=DRAIN_CYCLES):
    """Offsets in cycles from the cycle in which bb_slot is high at the port."""
    return {
        "gates_open": 2,
        "swap_req": 2,
        "window_rise": guard,
        "ser_idle_fall": guard,
        "window_fall": guard,
        "drain_first": guard,
        "ser_idle_rise": guard + drain_cycles,
        "gates_closed": guard + drain_cycles + 1,
    }
