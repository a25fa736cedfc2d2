Interface
=========

dpd_tx takes complex baseband on a valid/ready port, predistorts it, interpolates it to
8.5 GS/s at fs/4 and sends a 1-bit bandpass sigma-delta stream to the serializer, 8 bits in
every core cycle of a transmit slot. An observation port feeds the capture for adaptation, and
a register ring gives access to the registers, the gain tables and the captures. This section
specifies what is seen at the ports and registers.

Cycle numbers count clk_core cycles. Cycle c runs from rising edge c to edge c + 1, a
register's value in cycle c is the one it took at edge c, and an input present in cycle c is
sampled at edge c + 1.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk_core``
     - 941.176 ps
     - everything but the observation write side and the ring node
   * - ``clk_obs``
     - 3764.706 ps
     - observation input and the feedback capture's write side, exactly a quarter of the clk_core
       frequency (frequency-locked, any phase), timed as asynchronous to clk_core. A standing
       offset f moves the feedback against the reference by (LOOP_DELAY + 1,024) x f samples in a
       capture, and the lag search covers one sample either way.
   * - ``clk_ring``
     - 10 ns
     - ring node, asynchronous to clk_core

In scan shift every clock port runs at 10 ns. Each reset is active low, asserts
asynchronously and is released synchronously to its own clock by a two-flop synchroniser.

Ports
-----

.. list-table::
   :header-rows: 1

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, the line rate over eight
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - core reset
   * - ``clk_obs``
     - in
     - 1
     - 
     - observation clock from the link deserializer
   * - ``rst_obs_n``
     - in
     - 1
     - clk_obs
     - observation reset
   * - ``clk_ring``
     - in
     - 1
     - 
     - register ring clock
   * - ``rst_ring_n``
     - in
     - 1
     - clk_ring
     - ring reset
   * - ``bb_i``, ``bb_q``
     - in
     - 16 each
     - clk_core
     - baseband sample, two's complement
   * - ``bb_valid``
     - in
     - 1
     - clk_core
     - sample present
   * - ``bb_ready``
     - out
     - 1
     - clk_core
     - sample taken at the edge where ``bb_valid`` and ``bb_ready`` are both high
   * - ``bb_slot``
     - in
     - 1
     - clk_core
     - one-cycle strobe in the first cycle of a slot
   * - ``bb_slot_tx``
     - in
     - 1
     - clk_core
     - type of the slot whose strobe is high, 1 for transmit, read only with ``bb_slot``
   * - ``ser_data``
     - out
     - 8
     - clk_core
     - sigma-delta output, bit 0 earliest in time, from a port register, complemented while
       ``ser_invert`` is set (Lane inversion)
   * - ``obs_data``
     - in
     - 32
     - clk_obs
     - observation sample, I in bits 31:16 and Q in bits 15:0
   * - ``obs_valid``
     - in
     - 1
     - clk_obs
     - observation sample present. The link must deliver a sample (``obs_valid`` high) in every
       clk_obs cycle while a capture runs. A missing sample shifts the rest of the feedback against
       the reference, and a capture that misses more than the time-out's margin is abandoned.
   * - ``ring_in_data``
     - in
     - 8
     - clk_ring
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - ring byte present
   * - ``ring_out_data``
     - out
     - 8
     - clk_ring
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - clk_ring
     - ring byte present
   * - ``scan_in``
     - in
     - 16
     - shift clocks
     - scan chain inputs
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - scan mode, opens every clock gate and takes the resets from the pins
   * - ``scan_out``
     - out
     - 16
     - shift clocks
     - scan chain outputs, low until the scan flow connects the chains

The budgets, counted from the mean clock arrival at the port registers, are an input and
output delay of 470 ps on the baseband ports, an output delay of 330 ps on ``ser_data``, an
input delay of 1.7 ns on the observation ports and 5 ns on the ring ports.

Slot timing
-----------

The deframer marks each TDD slot with ``bb_slot``. Let s be the cycle in which a transmit
strobe is high at the port and s' the cycle of the next receive strobe. Let D be the drain
length DRAIN_CYCLES, currently 192, and GUARD = 8.

The block accepts baseband over a window that is the transmit slot shifted by GUARD. The
window is high in cycles s + 8 through s' + 7, so each transmit slot has the window high for
exactly s' - s cycles, however close the strobes are. ``bb_ready`` is registered from the
window and can be high only in cycles s + 9 through s' + 8. With the deframer offering one
sample in every four cycles, a transmit slot of L cycles takes L / 4 samples.

After the window falls, the chain is fed zero samples for D cycles, so that the last sample
leaves ``ser_data`` and every filter holds zeros. Then ``ser_data`` carries the idle word 0x55,
which has no energy at fs/4, and every region but the controller and the ring node stops.

.. list-table::
   :header-rows: 1

   * - cycle
     - at the ports
   * - s
     - transmit strobe
   * - s + 3
     - first edge of the chain after a receive slot
   * - s + 8
     - window opens
   * - s + 9
     - ``bb_ready`` may rise, ``ser_data`` leaves the idle word and carries the modulator
       output, which shows the slot's first sample after the chain latency
   * - s'
     - receive strobe
   * - s' + 9
     - ``bb_ready`` low
   * - s' + 9 + D
     - ``ser_data`` = 0x55 (0xAA while ``ser_invert`` is set), held through the receive slot

A transmit strobe at t after s' cancels the closing. For t up to s' + 6 no drain starts and the
window is low for t - s' cycles. For t up to s' + 6 + D the drain is cut short and the idle
word does not appear. For t = s' + 7 + D the idle word appears from s' + 9 + D and the chain
keeps running. For later t the chain's last edge is the one that ends cycle s' + 8 + D, and it
runs again from the edge that ends cycle t + 2. In the last two cases ``ser_data`` carries the
modulator output again from t + 9. A receive strobe without a transmit slot before it changes
nothing at the ports.

The chain latency from an accepted sample to its bits on ``ser_data`` is the sum of the
latencies given in Tables region (sections Ingress and Predistorter), Interpolator and
Modulator, each counted from the cycle in which a value is present to the cycle in which its
result is present: 76 cycles from ``x_valid`` to the first byte on ``ser_data``.

After a core reset the chain runs with the window low while the gain tables are initialised
(257 cycles from the request, given in Tables region, section Initialisation), then drains for
D cycles and stops,
unless a transmit strobe comes first. ``ser_data`` is 0x55 from cycle 1 after the reset until
the first window, and its value during the reset is the modulator's reset value. The
predistorter passes samples unchanged until the init has finished.

The model ``model/controller.py`` gives the window, the idle word and the gate enables for
every cycle of a strobe sequence.

Observation input
-----------------

``obs_data`` is taken in every clk_obs cycle with ``obs_valid`` high while a feedback capture
writes. The link must deliver a sample (``obs_valid`` high) in every clk_obs cycle while a
capture runs. A missing sample shifts the rest of the feedback against the reference, and a
capture that misses more than the time-out's margin is abandoned. A capture starts inside a
transmit window when the adaptation cycle (below) asks for one, once the observation side is
idle and the chain has run for at least 32 cycles. It skips LOOP_DELAY valid samples after its
request reaches clk_obs and then stores the next 1024 valid samples. The reference capture
stores the 1024 predistorter outputs from the sample after its request. The request crosses a
synchroniser, so the feedback can start one observation sample early or late, and the pass
searches lags -1, 0 and +1. A capture that has not finished when the transmit slot ends (two
cycles after the receive strobe), or that has no acknowledge from the observation side within
4 x (LOOP_DELAY + 1056) + 3 core cycles, is abandoned, counted in COUNTS, and retried.

Register ring
-------------

The ring carries packets of bytes on ``ring_in_data`` and ``ring_out_data`` with the valid
high. Packets are separated by at least one cycle with the valid low.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - {0, hop[6:0]}
     - 0x80
   * - 1
     - {op[3:0], tag[3:0]}, op 1 read, 2 write
     - {status[3:0], tag[3:0]}, status 0 ok, 1 busy, 2 error
   * - 2, 3
     - address[15:8], address[7:0]
     - for an ok read, data[31:24], data[23:16]
   * - 4 to 7
     - for a write, data[31:24] down to data[7:0]
     - for an ok read, bytes 4 and 5 are data[15:8] and data[7:0]

A read request has four bytes and a write request eight. An ok read response has six bytes,
and every other response two.

- A node takes a request whose hop is 0. It forwards any other request with the hop
  decremented, and every response (byte 0 bit 7 set) unchanged, one cycle later while the node
  sends nothing of its own.
- A response of the node starts in a cycle in which no forwarded byte arrives or waits, after a
  cycle with ``ring_out_valid`` low, and is sent without a break. Forwarded bytes that arrive
  meanwhile follow in order, each packet after a cycle with the valid low, at most seven cycles
  after they came in.
- An unknown op or a request of the wrong length answers error.
- A new request for the node while one is outstanding answers busy. Busy is decided at the
  request's first byte. A request whose first byte arrives on the edge that loads the last byte
  of the outstanding request's response still answers busy. A one-byte request answers error
  with tag 0.
- Every request gets exactly one response while at most four requests to the node wait for
  their responses. The node queues up to four busy and error responses and sends them in the
  order of their requests. The response to the outstanding request is sent as soon as the core
  has answered and a gap allows, ahead of any queued response, so its order against the busy
  and error responses of later requests is free. A busy or error response that finds four
  queued is dropped.
- An access that the core does not answer within the ring node's time-out of 1,024 clk_ring
  cycles (Ring node, section Time-out) answers error. This happens only while the core is in
  reset, or across a core reset.

The core answers each access with the status from the register map below. Register accesses
are answered in any slot. Table and capture accesses are answered busy from the first drain
cycle after a receive strobe (s' + 8) until the gates open again at a transmit strobe (s + 2),
and a shadow table access is answered busy while a refresh or a pass is in progress. Busy is
answered at once, so the node's one outstanding request is never held for a slot. Error takes
precedence over busy.

Register map
------------

Registers are 32 bits at 16-bit word addresses.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ID
     - RO
     - 0xD7D0_0101 (release 1.0: 0xD7D0_0100)
   * - 0x0001
     - CTRL
     - RW
     - bit 0 ``pd_bypass`` (reset 0), bit 1 ``adapt_enable`` (reset 0), bit 2 ``ser_invert``
       (reset 0, release 1.1), bits 7:4 ``mu_shift`` (reset 4), other bits read 0
   * - 0x0002
     - STATUS
     - RO
     - see below
   * - 0x0003
     - LOOP_DELAY
     - RW
     - bits 15:0 feedback start delay in observation samples (reset 0), other bits read 0
   * - 0x0004
     - PASS_ERROR
     - RO
     - error energy of the last pass (reset 0)
   * - 0x0005
     - COUNTS
     - RO
     - bits 15:0 swaps, bits 31:16 abandoned captures, both wrapping (reset 0)
   * - 0x1000 + 0x400 x shadow + 0x100 x tap + entry
     - TABLE
     - RW
     - gain table entry, {gain I[15:0], gain Q[15:0]}, tap 0 to 2, shadow 0 for the active copy
   * - 0x2000 + k
     - REF_CAPTURE
     - RO
     - reference sample k (0 to 1023), {I[15:0], Q[15:0]}
   * - 0x2400 + k
     - FB_CAPTURE
     - RO
     - feedback sample k (0 to 1023), {I[15:0], Q[15:0]}

Any other address, including tap 3 and 0x1800 to 0x1FFF, and any write to an RO address
answers error.

.. list-table::
   :header-rows: 1

   * - STATUS bits
     - name
     - meaning
   * - 0
     - init_done
     - the tables have been initialised since the core reset
   * - 1
     - pd_active
     - init_done and not ``pd_bypass``: the predistorter applies the tables. Registered, so it
       follows a CTRL write one cycle after CTRL (Requests that meet, register file)
   * - 2
     - table_role
     - copy 1 of each tap is active
   * - 3
     - update_ready
     - an adapted shadow set waits for its swap
   * - 4
     - pass_running
     - a pass has been requested and not yet acknowledged
   * - 5
     - capture_running
     - a capture is in progress
   * - 6
     - gates_open
     - the chain's clocks run
   * - 7
     - ingress_underrun
     - a window cycle found no sample (sticky until a core reset)
   * - 9:8
     - pass_lag
     - lag chosen by the last pass, two's complement
   * - 15:10
     - reserved
     - read 0
   * - 31:16
     - pass_count
     - passes completed, wrapping

After a core reset the tables are initialised once, tap 0 to unity (0x4000_0000) and taps 1
and 2 to zero, in both copies. ``table_role`` is 0.

Lane inversion
--------------

Release 1.1 can send the complement of its stream, for a serializer lane whose P and N are
swapped on the board. While CTRL bit 2 ``ser_invert`` is set, every bit of ``ser_data`` is the
complement of what release 1.0 sends in that cycle. This holds for the modulator output, the
drain and the idle word, which becomes 0xAA. The inversion sits in front of the port register,
so ``ser_data`` stays registered at the port with the same clock-to-output. In release 1.0,
CTRL bit 2 reads 0 and a write to it has no effect.

``ser_invert`` is a register of the controller, whose clock always runs, while the port
register is clocked only while the chain runs. Let d be the cycle in which a ring write of
CTRL is decided (Requests that meet, register file). ``ser_invert`` holds the new value from
cycle d + 1, and ``ser_data`` shows it from the cycle after the chain's next edge. In every
cycle ``ser_data`` carries the polarity that ``ser_invert`` had in the cycle before the chain's
last edge, so it changes between two whole bytes.

.. list-table::
   :header-rows: 1

   * - write of ``ser_invert`` decided in cycle d
     - first cycle of the new polarity on ``ser_data``
   * - chain running in cycle d + 1 (transmit slot, drain)
     - d + 2
   * - chain stopped in a receive slot
     - s + 3 on the idle word, s + 9 on the modulator output, for the next transmit strobe at s

While the chain is stopped, ``ser_data`` holds the idle word of the old polarity, and a write
that is undone before the chain runs again never shows. A transmit strobe that cancels the
closing (Slot timing) keeps the chain running, so the first row applies.

A core reset clears ``ser_invert`` at its first edge, which also opens the gates. At that edge
a running port register takes the idle word with the old polarity, and a stopped one holds, so
``ser_data`` may still be 0xAA in the cycle after the first edge. From the second edge on,
which a reset of the minimum length includes, ``ser_data`` is 0x55.

Adaptation cycle
----------------

With ``adapt_enable`` set the block repeats a fixed order. A capture is requested in a
transmit window, and the shadow tables are refreshed from the active ones during the capture's
first samples. When both are done the pass runs over samples 3 to 1022 and updates the shadow
tables, which sets update_ready. At the next slot strobe of either type the three taps swap
roles together between two samples, and the order starts again. A swap requested at a receive
strobe while the chain is stopped completes when it runs again, before the window opens. A pass in progress stops
with the chain in a receive slot and continues in the next transmit slot. PASS_ERROR, pass_lag
and pass_count change when a pass completes, and ``mu_shift`` takes a new CTRL value only
while no refresh or pass is in progress.

Clearing ``adapt_enable`` ends the cycle and discards what has not been swapped in.

- A capture in progress or complete, and a pass not yet started, are discarded.
- A pass in progress runs to its end, because it cannot be stopped. PASS_ERROR, pass_lag and
  pass_count take its result, but its update is never swapped in.
- An update that waits for its swap is discarded, and update_ready falls.
- A swap already requested completes, and so does a refresh.

A discarded update stays in the shadow tables, and is never swapped in, until the next refresh
overwrites it.

Setting the bit again starts a new cycle with a new capture and refresh, once the capture and
refresh of the old cycle have closed. No pass started after a clear uses a capture taken before
it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - active table of a tap
     - predistorter, adaptation, ring
     - The predistorter reads in its fixed slot and is never delayed. The adaptation never
       uses that slot and is never refused. A ring access is served in the next cycle that
       neither uses, and a ring write takes effect in that cycle, so a pass reads the old or
       the new entry (order free).
   * - shadow table of a tap
     - adaptation, ring
     - During a refresh or a pass the adaptation has every cycle and a ring access is answered
       busy. A ring write accepted before a refresh starts is overwritten by the refresh.
   * - every table
     - init, ring
     - The init uses every cycle for about 256 cycles after a core reset. A ring access waits
       and is served after it, so a ring write made then is kept.
   * - every table
     - swap, ring
     - The ring address names the active or shadow copy, resolved in the cycle in which the
       access is served. Against a swap the order is free.
   * - every table
     - swap, pass, refresh
     - They never meet. A swap is requested only after the pass has completed, and the next
       refresh and pass only after the swap has completed.
   * - reference capture
     - capture, adaptation, ring
     - Captures and passes never overlap. A ring read is served in a cycle in which the
       capture does not write and the adaptation does not read, and during a capture it
       returns the old or the new sample (order free).
   * - feedback capture
     - capture, adaptation, ring
     - As for the reference, except during a capture: the write side runs on clk_obs, and a ring
       read of FB_CAPTURE returns an undefined word for the row being written. Read the buffer
       after the capture.
   * - register file
     - ring, controller
     - A ring read returns the value in the cycle of its decision. A CTRL or LOOP_DELAY write
       decided in cycle d takes effect in cycle d + 1, except that ``mu_shift`` waits for the end
       of a refresh or pass and the loop delay used by the capture waits until no capture is in
       progress. ``pd_bypass`` reaches ``pd_active`` (STATUS bit 1) and the predistorter one
       cycle later, in d + 2.
       ``ser_invert`` reaches ``ser_data`` at the chain's next edge (Lane inversion).
   * - table or capture
     - ring, receive slot
     - Busy, from s' + 8 until s + 2.
   * - shadow table
     - ring, refresh or pass
     - Busy.
   * - ring node
     - two requests
     - The second answers busy while the first is outstanding. Busy and error responses leave in
       request order. The response to the outstanding request may leave before or after them
       (order free).
   * - adaptation cycle
     - ``adapt_enable`` cleared, capture, pass, swap
     - A clear discards the capture and every update not yet swapped in. A pass in progress
       completes without a swap, and a requested swap completes.

Resets
------

Each domain can be reset alone. No port takes a transfer while the logic behind it is in
reset: ``bb_ready`` is forced low as soon as ``rst_core_n`` asserts, the ring node drops its
input, and the observation side ignores ``obs_valid``.

.. list-table::
   :header-rows: 1

   * - reset
     - its own domain
     - effect on the other two
   * - ``rst_core_n``
     - Every clock gate is held open, so every region takes the reset. Registers, counts and
       CTRL return to their reset values, the tables are initialised again after the reset,
       and the captures keep their contents. The chain runs with the window low, drains and
       stops as after power-up.
     - Observation side: the feedback request falls, a capture in progress is cancelled and the
       observation clock gate opens. Ring: an access in progress may get no answer, and the
       ring node then times out with error. A request still high in the last reset cycle is treated as
       stale and not served until it has been seen low, and one raised later is served.
   * - ``rst_obs_n``
     - The observation clock gate opens while the reset is asserted, so the observation side
       takes it, and after release it follows the core's gate enable again. The observation
       side then ignores a feedback request that is already high until it has seen it low.
     - Core: a capture in progress gets no acknowledge, is abandoned at the time-out, counted
       and retried. Captured samples are kept. Ring: none.
   * - ``rst_ring_n``
     - The node drops its input and, after the reset, waits for a cycle with
       ``ring_in_valid`` low before it parses again. It sends no request to the core until one
       time-out has passed and the core's acknowledge is low.
     - Core: an access in progress is completed (a write is performed) and its response is
       dropped once the core sees the request low. Observation side: none.

The minimum length of each reset, at its pin, follows from what it must clear.

- ``rst_core_n`` must be low across two clk_core edges, 1.88 ns. The first edge sets the gate
  enables open and the second is the first edge of a region that was stopped, which takes
  the reset there. The reset synchroniser holds the internal reset for two more edges after
  release, in which the synchroniser of the ring request, which runs through the reset, has
  settled for the stale-request decision. The chain's data pipelines are cleared by the zero
  samples after the reset, not by the reset, and the observation side clears its handshake by
  itself before the core raises a new request.
- ``rst_obs_n`` must be low across two clk_obs edges, 7.53 ns. Its assertion opens the
  observation gate at once, so the first clk_obs edge applies the reset to the observation
  side, and the second covers an assertion during the clock's high phase. The handshake with
  the core needs nothing longer, since the core times out on its own.
- ``rst_ring_n`` must be low across two clk_ring edges, 20 ns, to reset the node's parser and
  its end of the crossing. The core releases its acknowledge by itself once the request is low.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``rc_req``
     - ring node
     - core
     - two-flop synchroniser, running through the core reset
   * - ``rc_we``, ``rc_addr``, ``rc_wdata``
     - ring node
     - core
     - held while ``rc_req`` is high, registered once the synchronised request is high
   * - ``cr_ack``
     - core
     - ring node
     - two-flop synchroniser
   * - ``cr_status``, ``cr_rdata``
     - core
     - ring node
     - held while ``cr_ack`` is high, without reset
   * - ``fb_req``
     - core
     - observation side
     - two-flop synchroniser
   * - ``loop_delay``
     - core
     - observation side
     - static from the rise of ``fb_req`` until the observation side is idle again
   * - ``fb_ack``, ``fb_idle``
     - observation side
     - core
     - two-flop synchronisers
   * - ``gate_en_obs``
     - core
     - observation clock gate
     - two-flop synchroniser on the ungated clk_obs branch, set by the observation reset
   * - feedback capture words
     - observation side
     - core
     - two-clock macros, read by the adaptation only after the capture's acknowledge
