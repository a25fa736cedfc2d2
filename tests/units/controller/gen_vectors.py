import argparse
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import controller  # noqa: E402


def rtl_localparam(name):
    text = (ROOT / "rtl" / "dpd_slot_sequencer.sv").read_text()
    match = re.search(r"localparam int %s = (\d+);" % name, text)
    return int(match.group(1))


def build_stimulus(cycles, seed):
    rng = random.Random(seed)
    guard = controller.GUARD
    drain = controller.DRAIN_CYCLES
    slot = [0] * cycles
    slot_tx = [0] * cycles
    rst_n = [1] * cycles

    def strobe(cycle, tx):
        if cycle < cycles:
            slot[cycle] = 1
            slot_tx[cycle] = tx

    # transmit slot during init, then the post-init drain
    strobe(5, 1)
    strobe(300, 0)
    cycle = 300

    # transmit strobes at each offset around the end of the drain
    for offset in range(guard + drain - 3, guard + drain + 4):
        strobe(cycle + 400, 1)
        strobe(cycle + 800, 0)
        strobe(cycle + 800 + offset, 1)
        strobe(cycle + 1300, 0)
        cycle += 1300 + guard + drain + 200

    # random slots, with short ones and repeated types
    while cycle < cycles - 600:
        choice = rng.random()
        if choice < 0.45:
            gap = rng.randint(250, 900)
        elif choice < 0.75:
            gap = rng.randint(guard, guard + drain + 4)
        else:
            gap = rng.randint(1, 12)
        cycle += gap
        tx = 1 if rng.random() < 0.55 else 0
        strobe(cycle, tx)
        if rng.random() < 0.02:
            start = cycle + rng.randint(1, 300)
            for c in range(start, min(cycles, start + rng.randint(2, 5))):
                rst_n[c] = 0
            cycle = start + 400

    # the strobe type input carries noise outside strobes
    for c in range(cycles):
        if not slot[c]:
            slot_tx[c] = rng.randint(0, 1)
    return list(zip(rst_n, slot, slot_tx))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--init-latency", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for name in ("GUARD", "DRAIN_CYCLES"):
        if rtl_localparam(name) != getattr(controller, name):
            sys.exit("model and RTL differ in %s" % name)

    stimulus = build_stimulus(args.cycles, args.seed)
    trace = controller.run(stimulus, args.init_latency)
    lines = []
    for (rst_n, bb_slot, bb_slot_tx), outputs in zip(stimulus, trace):
        word = rst_n | (bb_slot << 1) | (bb_slot_tx << 2)
        word |= (outputs["window"] << 4) | (outputs["ser_idle"] << 5) | (outputs["gates"] << 6)
        lines.append("%02x" % word)
    path = pathlib.Path(args.out)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
