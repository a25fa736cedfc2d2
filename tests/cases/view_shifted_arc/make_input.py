import re
import sys

source, target = sys.argv[1], sys.argv[2]

# Liberty: the SS setup arc of bb_valid, rising data, 50 ps later
with open(f"{source}/dpd_tx_func_SS.lib") as handle:
    text = handle.read()
pin = re.search(r'pin\("bb_valid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)', text, re.S)
if not pin:
    sys.exit("no setup arc of bb_valid in the SS model")
value = float(pin.group(1))
start, end = pin.span(1)
with open(f"{target}/dpd_tx_func_SS.lib", "w") as handle:
    handle.write(text[:start] + f"{value + 50:.5f}" + text[end:])
print(f"shifted: bb_valid setup rise {value:.3f} to {value + 50:.3f} ps")

# LEF: ser_data[3] one track, 0.048 um, to the right
with open(f"{source}/dpd_tx.lef") as handle:
    text = handle.read()
pin = re.search(r"PIN ser_data\[3\]\n.*?RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", text, re.S)
if not pin:
    sys.exit("no pin ser_data[3] in the LEF")
x_low, x_high = float(pin.group(1)), float(pin.group(3))
moved = f"{x_low + 0.048:g} {pin.group(2)} {x_high + 0.048:g} {pin.group(4)}"
with open(f"{target}/dpd_tx.lef", "w") as handle:
    handle.write(text[:pin.start(1)] + moved + text[pin.end(4):])
print(f"moved: ser_data[3] from x = {x_low:g} to {x_low + 0.048:g} um")
