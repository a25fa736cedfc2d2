Ring node
=========

The ring node connects the block to the chip's register ring. It runs on clk_ring
(100 MHz), takes the requests addressed to this block, passes every other packet on, and
reaches the register file in the controller through a level handshake into clk_core. The
node has one outstanding request at a time.

Packets
-------

A packet is a run of bytes with valid high. Packets are separated by at least one cycle with
valid low.

==========  =====================  =========================================
byte        request                response
==========  =====================  =========================================
0           {0, hop[6:0]}          0x80
1           {op[3:0], tag[3:0]}    {status[3:0], tag[3:0]}
2           addr[15:8]             data[31:24], ok read only
3           addr[7:0]              data[23:16], ok read only
4 to 7      data[31:24] to [7:0],  bytes 4 and 5 carry data[15:8] and
            write only             data[7:0] of an ok read
==========  =====================  =========================================

A read (op 1) is 4 bytes long and a write (op 2) is 8. Status 0 is ok, 1 busy and 2 error.
An ok read response is 6 bytes long and every other response 2 bytes. The Python ring model
encodes and decodes these packets and gives the node's answer to each.

Structure
---------

==================  ==========================================================
module              function
==================  ==========================================================
dpd_ring_node       top, decision between accept, busy and error
dpd_ring_parser     alignment after reset, hop count, request fields
dpd_ring_crossing   ring end of the register handshake, time-out, recovery
dpd_ring_output     forward buffer, response sequence, output port register
==================  ==========================================================

Ports
-----

==============  ===  =====  =========  ===============================================
port            dir  width  clock      use
==============  ===  =====  =========  ===============================================
clk, rst_n      in   1      clk_ring   clock and synchronous reset
ring_in_data    in   8      clk_ring   ring input byte
ring_in_valid   in   1      clk_ring   ring input byte valid
ring_out_data   out  8      clk_ring   ring output byte, register, zero when idle
ring_out_valid  out  1      clk_ring   ring output byte valid, register
rc_req          out  1      clk_ring   register access request (level, register)
rc_we           out  1      clk_ring   write, held while rc_req is high
rc_addr         out  16     clk_ring   register address, held while rc_req is high
rc_wdata        out  32     clk_ring   write data, held while rc_req is high
cr_ack          in   1      clk_core   access done (level)
cr_status       in   2      clk_core   ok, busy or error, held while cr_ack is high
cr_rdata        in   32     clk_core   read data, held while cr_ack is high
==============  ===  =====  =========  ===============================================

Parsing and forwarding
----------------------

We count clk_ring edges and say that an input byte arrives on the edge that samples it. The
input is not registered before the parser, since the 5 ns input budget leaves the rest of
the cycle for the hop decrement and the output multiplexer.

The first byte of a packet decides its kind. A byte0 with bit 7 set is a response and is
passed on unchanged. A request with a hop count above zero is passed on with the hop count
one lower and the other bytes unchanged. A request with hop count zero is for this node and
is not passed on. A forwarded byte is loaded into the output register on the edge on which
it arrives, so it leaves one cycle after it came in, unless a response of the node holds it
back as described below.

A request for the node is checked when its packet ends, on the edge that samples
ring_in_valid low. It is good when its op is 1 with 4 bytes or 2 with 8 bytes. Any other op
or length, including a packet of one byte, is an error, and the response carries the tag of
byte 1 or 0 when there is none. The node then decides in this order:

1. A malformed request answers error, also while another request is outstanding.
2. A good request that arrived while another was outstanding answers busy. Busy is decided
   at the request's first byte, and the address and data of a busy request are not stored,
   because the registers behind rc_addr and rc_wdata belong to the outstanding access.
3. Any other good request is accepted and becomes the outstanding request.

A request is outstanding from its acceptance until the last byte of its response has been
loaded into the output register. A request whose first byte arrives on the edge that loads the
last byte of the response still answers busy.

Responses
---------

The access slot holds the answer to the outstanding request. Busy and error responses go into
a queue of four entries of status and tag, and leave in the order of their requests. A master
keeps at most four requests to the node waiting for their responses, so the queue never
overflows, and a response that finds it full is dropped. The queue replaced a single immediate
slot after RTL freeze (review finding S8), which dropped a second response that ended while the
first still waited behind forwarded traffic.

A response starts only in a gap. In the cycle before its first byte the output register must
be idle, the forward buffer empty, and the input must carry no forwarded byte. Once started,
the response is sent without a break, and forwarded bytes that arrive meanwhile go into the
forward buffer. A forwarded packet from the buffer starts only after an idle output cycle,
so the gap between packets is kept. If the access slot and the queue both hold a response, the
access response goes first.

In the best case, a busy or error response is loaded into the output register two edges
after the last byte of its request, which is the first edge at which the gap condition can
hold. Continuous forwarded traffic with one-cycle gaps holds a response back until the
traffic leaves two idle cycles in a row.

The forward buffer has six entries. A response starts only with the buffer empty, and while
it is sent (at most six bytes) and in the idle cycle after it, at most six forwarded bytes
arrive. After that the buffer drains as fast as it fills, because every packet that it
holds came in with its own gap. An assertion in dpd_ring_output checks that it never
overflows. A forwarded byte that waits behind a response leaves at most seven cycles after
it came in instead of one. The delay shrinks by one cycle for every idle input cycle beyond
the single gap between packets.

Register crossing
-----------------

The node reaches the controller through a four-phase level handshake.

1. On the edge after an acceptance the node raises rc_req. rc_we, rc_addr and rc_wdata were
   loaded earlier from the request bytes and stay unchanged while rc_req is high.
2. cr_ack enters clk_ring through a two-flop synchroniser (dpd_sync, reset value high).
   On the edge after the synchronised acknowledge is seen high, the node loads cr_status and
   cr_rdata into its access slot and drops rc_req.
3. The node raises no new request until the synchronised acknowledge has been seen low.

With a free output, the response's first byte is in the output register three edges after
the first clk_ring edge that samples cr_ack high.

Time-out
~~~~~~~~

If no acknowledge comes within 1,024 clk_ring cycles of rc_req rising, the node drops rc_req
and answers error. rc_req is then high for exactly 1,024 cycles. The bound follows from the
core's slowest answer outside reset. The longest that the core can hold a ring access is a
read of a capture buffer that the adaptation reads in every cycle, which can wait for at most
one adaptation pass. A pass takes at most 6,500 core cycles at one lane, which is 6.12 us.
The two synchronisers add three core cycles and three ring cycles, and the controller's
decode and the capture port a few core cycles more, so the core answers within 6.2 us, about
620 ring cycles. The bound is 1,024 cycles (10.24 us), a power of two that leaves 65% margin, so
a time-out means that the core is in reset. A core in reset holds cr_ack low, and after its
reset it ignores an rc_req that is already high, so a timed-out access is never answered
late.

This bound rests on two properties of the controller that the top-level testbench must
confirm. The core answers every ring access within 6,500 core cycles while it is out of
reset, and it does not close the core gates while it holds an access that it has taken.

Reset
-----

rst_n clears every register of the node on one clk_ring edge, and the acknowledge
synchroniser is set high at once. In reset the node drops its input and drives
ring_out_valid low, so a packet that is passing through is cut. After reset it ignores the
input until a cycle with ring_in_valid low, so a packet that starts in the first cycle after
the reset is dropped whole.

A ring reset can come while the core still works on an access. The core would then raise
cr_ack for a request that the node has forgotten, and the node could take it for its next
request. To avoid that, the crossing waits out one time-out (1,024 cycles) after every reset
and then for the synchronised acknowledge to be low before it raises its first rc_req. A
request accepted in that time stays outstanding and goes out afterwards.

Latencies
---------

==================================================  ======================================
path                                                latency in clk_ring edges
==================================================  ======================================
forwarded byte, in to out                           1, at most 7 behind a response
last request byte to rc_req                         2
first edge sampling cr_ack high to response byte 0  3, output free
last byte of a malformed request to response        2, output free
rc_req without acknowledge                          1,024, then an error response
reset end to first rc_req                           at least 1,025
==================================================  ======================================

Crossings
---------

==========================  ============  =================================================
signal                      direction     scheme
==========================  ============  =================================================
cr_ack                      core to ring  synchroniser u_crossing.u_sync_ack
cr_status, cr_rdata         core to ring  qualified, loaded into response_status and
                                          response_data only while the synchronised
                                          acknowledge is high
rc_req                      ring to core  register, synchronised by the controller
rc_we, rc_addr, rc_wdata    ring to core  held registers, qualified by the controller's
                                          synchronised rc_req
==========================  ============  =================================================

Verification
------------

The unit testbench drives packets written by a generator that uses the
ring model, and puts a model of the core end behind the node. That model synchronises
rc_req, answers after a set delay, treats a request that is high after its own reset as
stale, and returns error for addresses 0xFFxx and busy for 0xFExx. Each output packet is
compared in order with the model's, and the testbench checks at every edge that the request
fields hold, that an unacknowledged request lasts exactly 1,024 cycles, and that no request
rises within 1,024 cycles of a reset.

==================================================================  ======
case                                                                result
==================================================================  ======
reads and writes, default and written words, core error and busy    pass
forwarded requests (hop 1, 3, 127) with one cycle of latency        pass
forwarded responses, a one-byte packet and a 12-byte packet         pass
malformed requests (ops 0 and 3, lengths 1, 2, 3, 5, 7, 9, 20)      pass
busy for a second request, error for a malformed third              pass
response held back by forwarded traffic, sent in the first gap      pass
forward buffer filled to six entries behind a read response         pass
time-out with the core in reset, then a normal read                 pass
busy trains behind forwarded traffic, core busy and core ok first   pass
core reset while busy responses wait                                pass
core reset during an access (stale request, time-out)               pass
ring reset inside a request, packet in the first cycle after it     pass
ring reset during an access, the late acknowledge ignored           pass
ring reset inside a forwarded packet                                pass
60 random requests, forwarded packets and responses                 pass
==================================================================  ======

The busy trains check the forwarded packets, the access response and the busy responses each
in their own order, with any interleaving between them, and the train with a read response
first must leave two busy responses queued at once. The run ends with 312 passed, 0 failed.
The wait for the acknowledge to fall after the recovery time is not exercised here, and a full
queue is exercised only by the top-level testbench's ring run. The top-level testbench
must cover ring accesses to tables and captures during a receive slot and a pass, and each
reset at its specified length during a ring access.

Synthesis with yosys gives 696 cells and 1 assertion cell, of which the response queue adds 116.
