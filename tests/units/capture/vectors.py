import os
import random
import sys

Z_SAMPLES = 1 << 16
OBS_CYCLES = 1 << 15
VALID_SHARE = 0.75

# Loop delays of the three feedback captures: plain, cancelled, and the one after the cancel.
LOOP_DELAYS = [37, 500, 5]

generator = random.Random(11)
build = sys.argv[1]

with open(os.path.join(build, "z.hex"), "w") as output:
    for _ in range(Z_SAMPLES):
        output.write(f"{generator.getrandbits(32):08x}\n")

with open(os.path.join(build, "obs.hex"), "w") as output:
    for _ in range(OBS_CYCLES):
        valid = 1 if generator.random() < VALID_SHARE else 0
        output.write(f"{valid:01x}{generator.getrandbits(32):08x}\n")

with open(os.path.join(build, "delays.hex"), "w") as output:
    for delay in LOOP_DELAYS:
        output.write(f"{delay:04x}\n")
