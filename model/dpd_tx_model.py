import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import controller  # noqa: E402
import interpolator  # noqa: E402
import modulator  # noqa: E402
import predistorter  # noqa: E402

# TIMING
PD_LATENCY = getattr(predistorter, "LATENCY", 19)   # x_valid to z_valid, section Predistorter
INIT_LATENCY = 257            # init request to init_ack, section Initialisation of the tables region
SER_RESET = modulator.SER_IDLE
RESET_EDGES = 2               # minimum core reset at the pin, in clk_core edges


# SCHEDULE

class Schedule:
    """Port stimulus by model cycle: slot strobes and the deframer's willingness to send.

    A paced deframer offers a sample no earlier than four cycles after its last transfer, as a
    fronthaul source at the sample rate does; otherwise it offers one in every cycle.
    """

    def __init__(self, paced=True):
        self.strobes = {}
        self.supply = {}
        self.paced = paced

    def strobe(self, cycle, transmit):
        self.strobes[int(cycle)] = int(transmit)

    def supply_from(self, cycle, value):
        self.supply[int(cycle)] = int(value)

    def words(self):
        """Schedule file entries {type, value, cycle}: type 1 strobe, 2 supply, 3 pacing."""
        entries = [(-1, (3 << 28) | (int(self.paced) << 24))]
        for cycle, transmit in self.strobes.items():
            entries.append((cycle, (1 << 28) | (transmit << 24) | cycle))
        for cycle, value in self.supply.items():
            entries.append((cycle, (2 << 28) | (value << 24) | cycle))
        return [word for _, word in sorted(entries)]


# CHAIN

def run_chain(samples, schedule, cycles, tables=None, init_latency=INIT_LATENCY, pd_latency=PD_LATENCY,
              writes=None):
    """Ports of the chain for each model cycle from the first cycle out of reset.

    samples are (i, q) pairs in order of delivery, tables the three active tables (unity tap 0 by
    default), writes the ring writes of CTRL by the cycle of their decision. Returns per cycle
    bb_ready, ser_data, the gate enables, ser_invert and the polarity of ser_data (ser_invert as
    the port register last took it), then the cycles in which a sample was accepted and the
    streams x, z and u of the gated regions.
    """
    if tables is None:
        tables = predistorter.active_tables(predistorter.init_tables(), 0)
    ctrl = controller.ctrl_values(writes or {}, cycles)
    invert = [int(bool(value & controller.CTRL_SER_INVERT)) for value in ctrl]

    sequencer = controller.SlotSequencer()
    responder = controller.InitResponder(init_latency)
    ingress = predistorter.Ingress()

    ready = np.zeros(cycles, dtype=np.int64)
    gates = np.zeros(cycles, dtype=np.int64)
    accepted = []
    running_idle = []
    running_invert = []
    x_stream = []
    pointer = 0
    supply = 0
    last_accept = None
    for cycle in range(cycles):
        bb_slot = 0
        bb_slot_tx = 0
        if cycle in schedule.strobes:
            bb_slot = 1
            bb_slot_tx = schedule.strobes[cycle]
        if cycle in schedule.supply:
            supply = schedule.supply[cycle]
        offered = supply and pointer < len(samples)
        if schedule.paced and last_accept is not None and cycle - last_accept < 4:
            offered = False
        sample = samples[pointer] if pointer < len(samples) else (0, 0)

        outputs = sequencer.outputs()
        gates[cycle] = outputs["gates"]
        ready[cycle] = int(ingress.ready)
        if outputs["gates"]:
            _, _, x_valid, x, _ = ingress.step(offered, sample, outputs["window"])
            running_idle.append(outputs["ser_idle"])
            running_invert.append(invert[cycle])
            if x_valid:
                x_stream.append(x)
        if offered and ready[cycle]:
            if not outputs["gates"]:
                raise RuntimeError(f"sample accepted behind a closed gate in cycle {cycle}")
            accepted.append(cycle)
            last_accept = cycle
            pointer += 1

        init_req = sequencer.init_req
        init_ack = responder.ack
        sequencer.step(bb_slot, bb_slot_tx, init_ack)
        responder.step(init_req, outputs["gates"], 1)

    # gated regions, in running cycles
    running = len(running_idle)
    z_stream = predistorter.pd_output(x_stream, tables)
    z_i = np.array([z[0] for z in z_stream], dtype=np.int64)
    z_q = np.array([z[1] for z in z_stream], dtype=np.int64)
    rows = interpolator.interpolate(z_i, z_q)
    offset = pd_latency + interpolator.LATENCY
    groups = np.zeros((running, interpolator.PHASES), dtype=np.int64)
    count = max(0, min(running - offset, len(rows)))
    groups[offset:offset + count] = rows[:count]
    running_ser = modulator.modulate([list(row) for row in groups], running_idle, ser_invert=running_invert)

    # port cycles, the port register holding while its gate is closed
    ser = np.zeros(cycles, dtype=np.int64)
    polarity = np.zeros(cycles, dtype=np.int64)
    edges = 0
    for cycle in range(cycles):
        ser[cycle] = running_ser[edges - 1] if edges > 0 else SER_RESET
        polarity[cycle] = running_invert[edges - 1] if edges > 0 else 0
        if gates[cycle]:
            edges += 1

    return {
        "bb_ready": ready,
        "ser_data": ser,
        "gates": gates,
        "polarity": polarity,
        "ser_invert": np.array(invert, dtype=np.int64),
        "accepted": accepted,
        "x": x_stream,
        "z": z_stream,
        "u": groups,
    }


def reset_ser(held, gates, invert, edges=RESET_EDGES):
    """ser_data from the first edge of a core reset up to model cycle 0 after it.

    The reset is low at the pin across `edges` edges, so model cycle 0 begins edges + 1 cycles
    after the first. held, gates and invert are ser_data, the gate enables and ser_invert in the
    cycle before the first edge. That edge clears ser_invert and opens the gates, and a running
    port register takes the idle word with the old ser_invert. Every later edge takes 0x55.
    """
    first = SER_RESET ^ (0xFF if invert else 0) if gates else held
    return [first] + [SER_RESET] * edges


def accepted_per_slot(schedule, accepted):
    """Samples accepted from each transmit strobe up to the next transmit strobe."""
    transmit = sorted(cycle for cycle, tx in schedule.strobes.items() if tx)
    counts = []
    for k, start in enumerate(transmit):
        end = transmit[k + 1] if k + 1 < len(transmit) else float("inf")
        counts.append(sum(1 for cycle in accepted if start <= cycle < end))
    return transmit, counts


def slot_lengths(schedule):
    """Length in cycles of each transmit slot, to the next strobe."""
    strobes = sorted(schedule.strobes.items())
    lengths = []
    for k, (cycle, tx) in enumerate(strobes):
        if tx and k + 1 < len(strobes):
            lengths.append(strobes[k + 1][0] - cycle)
    return lengths
