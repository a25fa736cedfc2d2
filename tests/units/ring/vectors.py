import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import ring  # noqa: E402

# The testbench's core answers error for addresses 0xFFxx and busy for 0xFExx, and reads
# {address, ~address} from a word that was never written.
ERROR_PAGE = 0xFF
BUSY_PAGE = 0xFE

memory = {}
steps = []
core = {"reset": False}


def core_access(write, address, data):
    if core["reset"]:
        return None
    if address >> 8 == ERROR_PAGE:
        return ring.STATUS_ERROR, 0
    if address >> 8 == BUSY_PAGE:
        return ring.STATUS_BUSY, 0
    if write:
        memory[address] = data
        return ring.STATUS_OK, None
    return ring.STATUS_OK, memory.get(address, (address << 16) | (~address & 0xFFFF))


node = ring.Node(core_access)


def line(*words):
    steps.append(" ".join(str(w) for w in words))


def send(packet):
    line("send", len(packet), *packet)


def cut(packet, position):
    line("cut", len(packet), position, *packet)


def expect(packet, latency=-1):
    line("expect", latency, len(packet), *packet)


def idle(cycles):
    line("idle", cycles)


# Streams whose packets keep their own order but may interleave with the other two.
FORWARD = 0
ACCESS = 1
IMMEDIATE = 2


def expect_free(stream, packet):
    line("expect_free", stream, len(packet), *packet)


# A read for the node after each forwarded packet, so that every busy response waits for a gap.
def busy_train(first, count, tag, seed):
    send(first)
    for n in range(count):
        packet = forwarded_request(5, 12, seed + n)
        expect_free(FORWARD, ring.forward(packet))
        send(packet)
        expect_free(IMMEDIATE, ring.response(ring.STATUS_BUSY, tag + n))
        send(ring.read_request(0, tag + n, 0x0100 + n))
    last = forwarded_request(5, 12, seed + count)
    expect_free(FORWARD, ring.forward(last))
    send(last)


# A forwarded byte leaves one cycle after it arrives. An error response for a malformed
# request starts two cycles after the request's last byte when the output is free.
def exchange(packet, gap=60):
    forwarded, answer = node.receive(packet)
    if forwarded is not None:
        expect(forwarded, 1)
    if answer is not None and not ring.parse_request(packet)[0]:
        expect(answer, len(packet) + 2)
    elif answer is not None:
        expect(answer)
    send(packet)
    idle(gap)


def forwarded_request(hop, length, seed):
    return [hop] + [(seed * 37 + i * 11) & 0xFF for i in range(length - 1)]


RECOVER = 1100

# FIRST CYCLE AFTER RESET
# A packet that starts in the first cycle after reset is dropped; the next is answered
# once the node has waited out its time-out.
line("core_delay", 20)
packet = ring.read_request(0, 1, 0x0010)
line("reset_send", 4, len(packet), *packet)
idle(2)
exchange(ring.read_request(0, 2, 0x0011), RECOVER)

# READ AND WRITE
exchange(ring.write_request(0, 3, 0x0020, 0xCAFEF00D))
exchange(ring.read_request(0, 4, 0x0020))
exchange(ring.read_request(0, 5, 0x0123))
exchange(ring.write_request(0, 6, 0x0FFF, 0x00000001))
exchange(ring.read_request(0, 7, 0x0FFF))
exchange(ring.read_request(0, 8, 0xFF00))
exchange(ring.write_request(0, 9, 0xFE10, 0x12345678))

# FORWARDING
exchange(ring.read_request(3, 1, 0x0010))
exchange(ring.write_request(127, 2, 0x2400, 0x55AA55AA))
exchange(ring.write_request(1, 3, 0x0001, 0x00000003))
exchange(ring.response(ring.STATUS_OK, 4))
exchange(ring.response(ring.STATUS_OK, 5, 0x01020304))
exchange([0x85, 0x21, 0x00])
exchange(forwarded_request(9, 12, 1))
exchange([0x01])

# MALFORMED REQUESTS
exchange([0x00, 0x3A, 0x00, 0x10])
exchange([0x00, 0x0B, 0x00, 0x10])
exchange(ring.read_request(0, 12, 0x0010) + [0x00])
exchange(ring.read_request(0, 13, 0x0010)[:3])
exchange(ring.write_request(0, 14, 0x0010, 0x11223344)[:7])
exchange(ring.write_request(0, 15, 0x0010, 0x11223344) + [0x99])
exchange([0x00])
exchange([0x00, 0x16])
exchange([0x00, 0x21] + [0x42] * 18)

# BUSY
# The second request arrives while the first waits for the core, and a malformed third
# answers error rather than busy.
line("core_delay", 400)
first = ring.read_request(0, 7, 0x0030)
expect(ring.response(ring.STATUS_BUSY, 8))
expect(ring.response(ring.STATUS_ERROR, 9))
expect(node.receive(first)[1])
send(first)
send(ring.read_request(0, 8, 0x0031))
send([0x00, 0x59, 0x00, 0x31])
idle(120)
line("core_delay", 20)

# RESPONSE IN A GAP
# Forwarded packets with one-cycle gaps hold the response back; it goes out in the first
# two-cycle gap and the packet right behind it waits in the forward buffer.
request = ring.read_request(0, 10, 0x0040)
stream = [forwarded_request(4, 8, n) for n in range(8)]
for packet in stream[:6]:
    expect(ring.forward(packet))
expect(node.receive(request)[1])
for packet in stream[6:]:
    expect(ring.forward(packet))
send(request)
for packet in stream[:6]:
    send(packet)
idle(1)
for packet in stream[6:]:
    send(packet)
idle(60)

# FORWARD BUFFER BEHIND AN ERROR RESPONSE
expect(ring.response(ring.STATUS_ERROR, 3))
packet = forwarded_request(2, 9, 5)
expect(ring.forward(packet))
send([0x00, 0x33, 0x00])
idle(1)
send(packet)
idle(60)

# RESPONSES THAT WAIT TOGETHER
# Each read answers busy while the first waits for the core. The core's own answer, busy for
# the first train and ok for the second, goes out ahead of the busy responses that wait, and
# those leave in request order. The six-byte read response leaves two busy responses waiting
# at once, and settle checks that peak.
line("core_delay", 600)
expect_free(ACCESS, ring.response(ring.STATUS_BUSY, 1))
busy_train(ring.read_request(0, 1, 0xFE20), 4, 2, 40)
idle(200)
line("settle", 1, 1)
expect_free(ACCESS, ring.response(ring.STATUS_OK, 8, 0x0200FDFF))
busy_train(ring.read_request(0, 8, 0x0200), 4, 9, 50)
idle(200)
line("settle", 2, 2)

# CORE RESET WHILE RESPONSES WAIT
# The reset comes while the busy responses wait behind forwarded traffic. They still leave in
# request order, and the access that the reset lost ends in an error after the time-out.
line("core_delay", 3000)
expect_free(ACCESS, ring.response(ring.STATUS_ERROR, 3))
send(ring.read_request(0, 3, 0x0300))
for n in range(4):
    packet = forwarded_request(5, 12, 60 + n)
    expect_free(FORWARD, ring.forward(packet))
    send(packet)
    expect_free(IMMEDIATE, ring.response(ring.STATUS_BUSY, 4 + n))
    send(ring.read_request(0, 4 + n, 0x0100 + n))
    if n == 1:
        line("core_reset", 1)
packet = forwarded_request(5, 12, 64)
expect_free(FORWARD, ring.forward(packet))
send(packet)
line("core_reset", 0)
idle(RECOVER)
line("settle", 3, 1)
line("core_delay", 20)

# TIME-OUT
line("core_reset", 1)
core["reset"] = True
exchange(ring.read_request(0, 11, 0x0050), RECOVER)
line("core_reset", 0)
core["reset"] = False
idle(10)
exchange(ring.read_request(0, 12, 0x0050))

# CORE RESET DURING AN ACCESS
# The core forgets the access and then sees the request as stale, so the node times out.
line("core_delay", 1000)
expect(ring.response(ring.STATUS_ERROR, 13))
send(ring.read_request(0, 13, 0x0051))
idle(30)
line("core_reset", 1)
idle(20)
line("core_reset", 0)
idle(RECOVER)
line("core_delay", 20)

# RING RESET IN A PACKET
cut(ring.write_request(0, 14, 0x0060, 0xAAAAAAAA), 3)
idle(2)
exchange(ring.read_request(0, 14, 0x0060), RECOVER)

# RING RESET DURING AN ACCESS
# The core still answers the old access after the reset; the node must not take that
# answer for its next request.
line("core_delay", 3000)
send(ring.read_request(0, 15, 0x0070))
idle(20)
line("ring_reset", 3)
line("core_delay", 20)
idle(2)
exchange(ring.read_request(0, 1, 0x0071), RECOVER)

# RING RESET IN A FORWARDED PACKET
cut(forwarded_request(6, 10, 7), 4)
idle(2)
exchange(forwarded_request(6, 10, 8), RECOVER)

# RANDOM TRAFFIC
generator = random.Random(7)
for n in range(60):
    kind = generator.randrange(4)
    tag = generator.randrange(16)
    address = generator.randrange(0x0000, 0xFE00)
    if kind == 0:
        exchange(ring.read_request(0, tag, address))
    elif kind == 1:
        exchange(ring.write_request(0, tag, address, generator.getrandbits(32)))
    elif kind == 2:
        exchange(forwarded_request(generator.randrange(1, 128), generator.randrange(1, 14), n), 8)
    else:
        exchange(ring.response(generator.randrange(3), tag, generator.getrandbits(32)), 8)
for address in sorted(memory)[:8]:
    exchange(ring.read_request(0, 0, address))

idle(200)
line("end")

with open(sys.argv[1], "w") as output:
    output.write("\n".join(steps) + "\n")
