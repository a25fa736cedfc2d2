import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))

import scan_shift  # noqa: E402

source, target = sys.argv[1:3]
netlist = scan_shift.Netlist(source, "dpd_tx")
chains, unchained = scan_shift.trace_chains(netlist)
broken = [chain.index for chain in chains if chain.problems]
if broken or unchained:
    sys.exit(f"{source}: chains {broken} and {len(unchained)} flops are broken already")
if min(len(chains[index].flops) for index in (3, 7, 11, 12)) <= 310:
    sys.exit(f"{source}: chains 3, 7, 11 or 12 are too short to break")

# BREAKS
# The 101st flop of chain 3 takes its SI from a constant, so the rest of the chain shifts nothing.
# Chains 7 and 11 trade the SI nets of their 301st and 311th flops, so each ends at the other's
# scan_out, 10 flops shorter and 10 flops longer. The 201st flop of chain 12 has its scan enable tied
# low, so it takes its functional input, which the netlist alone does not show.
text = netlist.text
tied = chains[3].flops[100]
first = chains[7].flops[300]
second = chains[11].flops[310]
captures = chains[12].flops[200]


def connection(name):
    start, end = netlist.spans[name, "SI"]
    return text[start:end]


edits = [
    (netlist.spans[tied, "SI"], "1'b0"),
    (netlist.spans[first, "SI"], connection(second)),
    (netlist.spans[second, "SI"], connection(first)),
    (netlist.spans[captures, "SE"], "1'b0"),
]

# A space ends an escaped name that comes in before the closing parenthesis.
for (start, end), replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + " " + text[end:]

with open(target, "w") as file:
    file.write(text)
print(f"scan_broken_chain: SI of {tied} tied low, SI of {first} and {second} swapped, SE of {captures} tied low")
