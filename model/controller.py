# Equal to the localparams of dpd_slot_sequencer, which the unit test checks.
GUARD = 8
DRAIN_CYCLES = 192

# REGISTER FILE
ID_VALUE = 0xD7D00101
CTRL_RESET = 0x00000040
CTRL_BITS = 0x000000F7                   # mu_shift, ser_invert, adapt_enable, pd_bypass
CTRL_SER_INVERT = 0x00000004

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


class ControlRegister:
    """CTRL of dpd_regfile. A ring write decided in cycle d holds from cycle d + 1, and a core
    reset clears it at its first edge."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.value = CTRL_RESET

    def write(self, data):
        self.value = data & CTRL_BITS


def ctrl_values(writes, cycles):
    """CTRL in each cycle from the first out of reset, for ring writes {decision cycle: data}."""
    register = ControlRegister()
    values = []
    for cycle in range(cycles):
        values.append(register.value)
        if cycle in writes:
            register.write(writes[cycle])
    return values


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


STEP_IDLE = 0
STEP_CAPTURE = 1
STEP_PASS = 2
STEP_READY = 3


class AdaptControl:
    """Registers of dpd_adapt_control: init, refresh, capture, pass and swap steps.

    Clearing adapt_enable ends the step. A capture, complete or not, and a pass not yet
    requested are discarded. A pass already requested runs to its acknowledge and its result
    is counted, but its update is never swapped in, and neither is an update waiting in READY.
    An open swap or refresh exchange completes. The next step starts only once the capture
    and refresh exchanges of the old one have closed.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.step_state = STEP_IDLE
        self.init_req = 1
        self.init_done = 0
        self.init_finished = 0
        self.capture_done = 0
        self.refresh_done = 0
        self.pass_dropped = 0
        self.refresh_req = 0
        self.pass_req = 0
        self.swap_req = 0
        self.pass_count = 0
        self.swap_count = 0

    def outputs(self, adapt_enable):
        step = self.step_state
        return {
            "init_req": self.init_req,
            "init_done": self.init_done,
            "swap_req": self.swap_req,
            "refresh_req": self.refresh_req,
            "pass_req": self.pass_req,
            "capture_wanted": int(step == STEP_CAPTURE and not self.capture_done and adapt_enable),
            "update_ready": int(step == STEP_READY),
            "pass_count": self.pass_count,
            "swap_count": self.swap_count,
        }

    def step(self, inputs, rst_n=1):
        """Advance one edge. inputs holds adapt_enable, slot_strobe, table_claim, init_ack,
        swap_ack, refresh_ack, pass_ack, capture_running, capture_idle and capture_complete."""
        if not rst_n:
            self.reset()
            return
        enable = inputs["adapt_enable"]
        claim = inputs["table_claim"]
        refresh_ack = inputs["refresh_ack"]
        pass_ack = inputs["pass_ack"]
        swap_ack = inputs["swap_ack"]
        step = self.step_state

        sequence_start = (step == STEP_IDLE and enable and self.init_done and inputs["capture_idle"]
                          and not self.refresh_req and not refresh_ack)
        sequence_stop = step == STEP_CAPTURE and not enable
        refresh_start = (step == STEP_CAPTURE and (inputs["capture_running"] or self.capture_done)
                         and not self.refresh_done and not self.refresh_req and not refresh_ack and not claim)
        pass_start = (step == STEP_CAPTURE and self.capture_done and self.refresh_done and inputs["capture_idle"]
                      and enable and not pass_ack and not claim)
        pass_finish = step == STEP_PASS and pass_ack
        swap_start = step == STEP_READY and inputs["slot_strobe"] and enable and not self.swap_req and not swap_ack
        swap_finish = step == STEP_READY and self.swap_req and swap_ack
        update_drop = step == STEP_READY and not enable and not self.swap_req

        # init exchange
        if self.init_done and not inputs["init_ack"]:
            self.init_finished = 1
        if self.init_req and inputs["init_ack"]:
            self.init_req = 0
            self.init_done = 1

        # step
        if step == STEP_IDLE and sequence_start:
            self.step_state = STEP_CAPTURE
        elif step == STEP_CAPTURE and sequence_stop:
            self.step_state = STEP_IDLE
        elif step == STEP_CAPTURE and pass_start:
            self.step_state = STEP_PASS
        elif pass_finish:
            self.step_state = STEP_IDLE if (self.pass_dropped or not enable) else STEP_READY
        elif swap_finish or update_drop:
            self.step_state = STEP_IDLE

        # progress flags
        if sequence_start:
            self.capture_done = 0
            self.refresh_done = 0
        else:
            if inputs["capture_complete"]:
                self.capture_done = 1
            if self.refresh_req and refresh_ack:
                self.refresh_done = 1
        if step != STEP_PASS:
            self.pass_dropped = 0
        elif not enable:
            self.pass_dropped = 1

        # requests
        if self.refresh_req and refresh_ack:
            self.refresh_req = 0
        elif refresh_start:
            self.refresh_req = 1
        if pass_finish:
            self.pass_req = 0
            self.pass_count = (self.pass_count + 1) & 0xFFFF
        elif pass_start:
            self.pass_req = 1
        if swap_finish:
            self.swap_req = 0
            self.swap_count = (self.swap_count + 1) & 0xFFFF
        elif swap_start:
            self.swap_req = 1
