STATUS_OK = 0
STATUS_BUSY = 1
STATUS_ERROR = 2

OP_READ = 1
OP_WRITE = 2

RESPONSE = 0x80
MAX_HOP = 0x7F


# REQUESTS

def read_request(hop, tag, address):
    return [hop & MAX_HOP, (OP_READ << 4) | (tag & 0xF), (address >> 8) & 0xFF, address & 0xFF]


def write_request(hop, tag, address, data):
    packet = [hop & MAX_HOP, (OP_WRITE << 4) | (tag & 0xF), (address >> 8) & 0xFF, address & 0xFF]
    return packet + word_bytes(data)


def word_bytes(value):
    return [(value >> shift) & 0xFF for shift in (24, 16, 8, 0)]


def bytes_word(packet):
    value = 0
    for byte in packet:
        value = (value << 8) | byte
    return value


def parse_request(packet):
    """Return (good, write, tag, address, data) of a request that the node takes."""
    op = packet[1] >> 4 if len(packet) > 1 else 0
    tag = packet[1] & 0xF if len(packet) > 1 else 0
    good = (op == OP_READ and len(packet) == 4) or (op == OP_WRITE and len(packet) == 8)
    if not good:
        return False, False, tag, None, None
    address = (packet[2] << 8) | packet[3]
    data = bytes_word(packet[4:8]) if op == OP_WRITE else None
    return True, op == OP_WRITE, tag, address, data


# RESPONSES

def response(status, tag, data=None):
    packet = [RESPONSE, ((status & 0xF) << 4) | (tag & 0xF)]
    if status == STATUS_OK and data is not None:
        packet += word_bytes(data)
    return packet


def decode_response(packet):
    """Return (status, tag, data); data is None unless the response carries a word."""
    status = packet[1] >> 4
    tag = packet[1] & 0xF
    data = bytes_word(packet[2:6]) if len(packet) == 6 else None
    return status, tag, data


# FORWARDING

def forward(packet):
    """The packet as the node passes it on, or None when the node takes it."""
    if packet[0] & RESPONSE:
        return list(packet)
    if packet[0] == 0:
        return None
    return [packet[0] - 1] + list(packet[1:])


class Node:
    """Packet behaviour of one node in front of its register space.

    access(write, address, data) returns (status, read data) as the core answers it,
    or None when the core does not answer and the node times out.
    """

    def __init__(self, access):
        self.access = access
        self.outstanding = False

    def receive(self, packet):
        """Return the forwarded packet or the node's response, as (forwarded, response)."""
        passed = forward(packet)
        if passed is not None:
            return passed, None
        good, write, tag, address, data = parse_request(packet)
        if not good:
            return None, response(STATUS_ERROR, tag)
        if self.outstanding:
            return None, response(STATUS_BUSY, tag)
        answer = self.access(write, address, data)
        if answer is None:
            return None, response(STATUS_ERROR, tag)
        status, read_data = answer
        return None, response(status, tag, None if write else read_data)


def route(packet, nodes):
    """Pass a packet around a chain of nodes; return the packets that leave the last one."""
    leaving = [packet]
    for node in nodes:
        arriving = leaving
        leaving = []
        for item in arriving:
            passed, answer = node.receive(item)
            leaving += [p for p in (passed, answer) if p is not None]
    return leaving
