import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import controller  # noqa: E402

INPUTS = ("adapt_enable", "slot_strobe", "table_claim", "init_ack", "swap_ack", "refresh_ack", "pass_ack",
          "capture_running", "capture_idle", "capture_complete")
OUTPUTS = ("init_req", "init_done", "swap_req", "refresh_req", "pass_req", "capture_wanted", "update_ready",
           "pass_count", "swap_count")


def main(path):
    model = controller.AdaptControl()
    started = False
    cycles = 0
    mismatches = 0
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = [int(word) for word in line.split()]
        if len(fields) != 1 + len(INPUTS) + len(OUTPUTS):
            print(f"trace line {number} unreadable: {line!r}")
            return 1
        rst_n = fields[0]
        inputs = dict(zip(INPUTS, fields[1:1 + len(INPUTS)]))
        seen = dict(zip(OUTPUTS, fields[1 + len(INPUTS):]))
        if not rst_n:
            started = True
        if started and rst_n:
            expected = model.outputs(inputs["adapt_enable"])
            if expected != seen:
                if mismatches < 5:
                    wrong = [name for name in OUTPUTS if expected[name] != seen[name]]
                    print(f"trace line {number}: {', '.join(wrong)} differ from the model")
                mismatches += 1
            cycles += 1
        model.step(inputs, rst_n)
    print(f"adaptation sequence against the model: {cycles} cycles, {mismatches} mismatches")
    if cycles == 0:
        return 1
    return 0 if mismatches == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
