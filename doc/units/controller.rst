Controller
==========

The controller runs on ``clk_ctl``, the ungated fifth leg of the clk_core trunk, so it sees
every slot strobe and ring request while the four regions are stopped. It turns the slot
strobes into the ingress window, the drain, the idle word and the gate enables, it initialises
the tables after reset, it orders swap, refresh, capture and pass, and it holds the register
file and the core end of the ring crossing.

We count cycles as follows throughout this section. Cycle c runs from clock edge c to edge
c + 1, a register's value in cycle c is the one it took at edge c, and an input present in
cycle c is sampled at edge c + 1. The slot strobe ``bb_slot`` is high at the port in cycle s.
A gated region's registers take a new value at the end of cycle c exactly when its gate enable
is high in cycle c, so a gate enable acts as a clock enable with one cycle of lead.

The controller is built from five modules.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``dpd_slot_sequencer``
     - strobe port registers, transmit level, window delay line, phase and drain counter,
       idle word, gate-enable registers
   * - ``dpd_adapt_control``
     - table init, the sequence of refresh, capture, pass and swap, pass and swap counts,
       result of the last pass
   * - ``dpd_capture_request``
     - reference and feedback capture requests, obs gate wait, time-out, abandon count,
       synchronisers of ``fb_ack`` and ``fb_idle``
   * - ``dpd_regfile``
     - CTRL and LOOP_DELAY, read multiplexer, ``pd_active``, ``mu_shift`` and ``ser_invert``
   * - ``dpd_ring_core_port``
     - synchroniser of ``rc_req``, stale-request rule, decode, busy and error decisions,
       table and capture exchanges, held response

Slot sequencer
--------------

The port registers take ``bb_slot`` and ``bb_slot_tx`` in cycle s + 1. A registered strobe
sets the transmit level to the strobe type in cycle s + 2. The window is the transmit level
delayed by GUARD - 2 = 6 cycles in a delay line, so it is an exact copy of the transmit slot
shifted by GUARD = 8 cycles, however close two strobes come. Each transmit slot therefore has
the window high for exactly its length.

The sequencer has four phases.

.. list-table::
   :header-rows: 1

   * - phase
     - gates
     - entered when
   * - OPEN
     - open
     - reset, or a registered transmit strobe in any phase
   * - DRAIN
     - open
     - OPEN, the transmit level low, the window delay line empty, and the table init finished
   * - IDLE
     - open
     - DRAIN with its counter at zero (one cycle)
   * - CLOSED
     - closed
     - IDLE

A transmit strobe registered in cycle c puts the sequencer in OPEN and the gate enables high
in cycle c + 1, whatever the phase, so a strobe during the drain cancels it. The drain
counter is loaded with DRAIN_CYCLES - 1 on entry and counts to zero. ``ser_idle`` rises at
the end of the drain and falls in the cycle in which the window rises. The gate enables fall
in the cycle after IDLE, so the modulator's port register has loaded the idle word on the
last edge its region sees.

For a transmit slot from strobe s to the receive strobe s' the sequencer gives the following
cycles, with D = DRAIN_CYCLES.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - s + 2
     - gate enables high (if they were low), ``swap_req`` high if an update was ready in
       s + 1, ring table and capture accesses accepted
   * - s + 8
     - ``window`` high, ``ser_idle`` low
   * - s' + 2
     - transmit level low, a capture in progress is abandoned
   * - s' + 8
     - ``window`` low, first drain cycle, ring table and capture accesses answered busy
   * - s' + 8 + D
     - ``ser_idle`` high (phase IDLE)
   * - s' + 9 + D
     - gate enables low, first cycle that no region sees

A transmit strobe at t after the receive strobe s' has four outcomes.

- For t up to s' + 6 the window is low for t - s' cycles and no drain starts.
- For t up to s' + 6 + D the drain is cancelled and the idle word never appears.
- For t = s' + 7 + D the idle word is loaded but the gates stay open.
- For t from s' + 8 + D on the gates are closed from s' + 9 + D through t + 1 and open again
  in t + 2.

In the last two cases ``ser_idle`` stays high until the window rises in t + 8.

After a core reset the sequencer is in OPEN with the gates open, ``window`` low and
``ser_idle`` high, and it stays there until the table init has finished. If ``init_ack`` is
high from cycle a and low again from cycle b, init_finished is set in b + 1, the drain starts
in b + 2 and the gates close in b + 3 + D, unless a transmit strobe came first.

The model ``model/controller.py`` follows these registers cycle by cycle. It is the reference
for the unit test's slot vectors and tells the chain model in which cycles each region runs.

Guard
-----

The guard must cover the gates opening, a swap at the next sample boundary and the start of
the ingress, so that the first sample of a transmit slot already uses the swapped tables.

- The strobe is registered in s + 1 and the gate enables and ``swap_req`` are registered high
  in s + 2 (two cycles).
- The clock gate passes the region's first edge at the end of s + 2, so a stopped table block
  first sees ``swap_req`` there (one cycle).
- The table block may register the request once and then waits for the next sample boundary,
  at most four cycles, so ``table_role`` holds the new value from cycle s + 7 at the latest
  (five cycles).

This gives GUARD = 2 + 1 + 5 = 8. The window rises in s + 8, one cycle after the new role
holds. The table block as built acknowledges a swap one to four cycles after first seeing it
(Tables region, section Swap), so its role holds from s + 6, two cycles before the window
rises. The ingress registers the window, so ``bb_ready`` rises in s + 9 at the earliest and
the first accepted sample reaches ``x_valid`` in s + 10 at the earliest, at a later sample
boundary than the swap. The ingress has been clocked since the end of s + 2, so its sample
phase is running when the window rises.

Drain
-----

DRAIN_CYCLES must let the last sample of the window leave ``ser_data`` and leave zeros in
every filter, so that the frozen chain starts the next slot from silence. It is the sum of the
ingress skid buffer, the predistorter pipeline with its two older samples, the full spans of
the halfband and CIC filters, and the modulator block with its output assembly. The chain
units' latencies are not final, so the value 192 is a placeholder derived from the plan.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - skid buffer, two samples
     - 8
   * - predistorter pipeline and the two older samples of the memory taps
     - 24
   * - HB1 span (22 samples at 4 cycles), HB2 span (10 samples at 2 cycles), CIC span
     - 112
   * - modulator block of 40 samples and output assembly
     - 48
   * - total
     - 192

The localparam ``DRAIN_CYCLES`` in ``dpd_slot_sequencer`` and the constant in the model must be
set together from the documented latencies once the chain units are final. The unit test
reads the value from the RTL and stops if the model differs.

Handshakes with the gated regions
----------------------------------

Every command to a gated region is a four-phase level exchange. The controller raises a
request only while its acknowledge is low, holds it until the acknowledge is high, then drops
it and raises the next request on that pair only after the acknowledge has fallen. The
controller never depends on how long an acknowledge takes to fall. This matters because a
region can stop with its acknowledge high for a whole receive slot. The cases that the unit
test sweeps are an acknowledge registered on the last edge before the gates close, one
arriving as the drain ends, and the gates closing while the request waits, after the request
has fallen and after the acknowledge has fallen.

.. list-table::
   :header-rows: 1

   * - exchange
     - request rises
     - request falls
   * - init
     - high out of reset
     - ``init_ack`` seen
   * - swap
     - at a registered strobe of either type, with an update ready, ``adapt_enable`` set and
       ``swap_ack`` low
     - ``swap_ack`` seen
   * - refresh
     - in the capture step, once a capture has started or completed, with ``refresh_ack``
       low and no ring table access being decided or served
     - ``refresh_ack`` seen
   * - pass
     - capture and refresh done, the capture exchanges closed, ``adapt_enable`` set,
       ``pass_ack`` low and no ring table access being decided or served
     - ``pass_ack`` seen
   * - reference capture
     - with the feedback request (below)
     - both acknowledges seen, or abandoned
   * - ring table, ring capture
     - after an accepted decision, with the acknowledge low
     - acknowledge seen

Since the init request leaves reset high together with the table block, the init runs in the
first cycles after reset, while the gates are held open. The sequencer does not leave OPEN
until the init exchange has closed. ``pd_active`` is registered from ``init_done`` and
``!pd_bypass``.

Adaptation sequence
-------------------

``dpd_adapt_control`` steps through IDLE, CAPTURE, PASS and READY.

- IDLE moves to CAPTURE when ``adapt_enable`` and ``init_done`` are set, the capture state is
  idle and no refresh exchange is open, clearing the capture-done and refresh-done flags.
- In CAPTURE the capture requests run, and the refresh is requested one cycle after the
  first capture of the step starts, or later if its acknowledge is still high then. When
  both are done and the capture exchanges have closed, the pass is requested and the step
  moves to PASS.
- PASS moves to READY when ``pass_ack`` is seen. ``pass_error`` and ``pass_lag`` are latched
  then, and the pass count increments. If ``adapt_enable`` was low in any cycle of the pass, the
  step moves to IDLE instead.
- READY is ``update_ready``. The swap is requested at the next registered strobe. When
  ``swap_ack`` is seen the swap count increments and the step returns to IDLE.

A capture is only requested in CAPTURE, so none starts while an update waits for its swap. A
swap is only requested in READY, after the pass has been acknowledged, and a pass only in
CAPTURE, after the swap has been acknowledged, so a swap and a pass never meet.

A low ``adapt_enable`` returns CAPTURE to IDLE at once, and READY too unless its swap request
is already high. Every open exchange still finishes, since a request is never withdrawn. A
capture that completes in IDLE sets a flag that the next start clears, and the start waits for
the capture state to be idle, so a capture from before the clear is never taken for the pass.
This rule came after RTL freeze for review finding S7.

The refresh and the pass are held off for one cycle while the ring port decides a table
access, and for as long as it serves one. The ring port in turn answers busy for a shadow
table while a refresh or pass exchange is open. A ring access to a shadow table therefore
lands entirely before a refresh (which then overwrites the entry) or is refused.

Capture requests
----------------

``dpd_capture_request`` raises ``cap_req`` and ``fb_req`` together when all of these hold:
the step wants a capture, the transmit level and the window are high, the obs gate has had
time to open, and the synchronised ``fb_idle`` is high with the synchronised ``fb_ack`` low.
The obs wait is a counter that runs while the gates are open and saturates at OBS_SETTLE = 32
core cycles.

- The obs gate enable crosses a two-flop synchroniser on clk_obs. With one clk_obs period of
  four core cycles, the gated clock's first edge comes at most four clk_obs periods (16
  cycles) after ``gate_en_obs`` rises, counting one period of metastability.
- The obs side then needs its own request synchroniser to flush and its ``fb_idle`` register
  to update, three clk_obs edges (12 cycles).
- ``fb_idle`` crosses to the core in up to three cycles.

That is 31 cycles, rounded up to 32. A request raised earlier would reach the obs side only
when its gate opens, which would delay the feedback against the reference by more than the
lag search's one sample. ``loop_delay`` follows LOOP_DELAY only while the capture
state is idle, so it is static from the rise of ``fb_req`` until the obs side is seen idle
again.

A capture completes when ``cap_ack`` and the synchronised ``fb_ack`` are both high. Both
requests then fall, and the capture state waits for both acknowledges to be low and
``fb_idle`` to be high before it may start another. A capture is abandoned, and the abandon
count incremented, when the transmit level falls (s' + 2) or when the time-out expires before
completion. Completion takes precedence in the same cycle. An abandoned capture is retried in
the next transmit slot, or in the same slot after a time-out.

The time-out is loaded at the start with 4 x (LOOP_DELAY + 1024 + 32) + 3 core cycles, four
core cycles for each observation sample of the loop delay, the capture and a margin of 32
samples for the synchronisers and clock tolerance. It assumes one observation sample in each
clk_obs cycle. A loop delay of 65535 gives 266,367 cycles, which fits the 19-bit counter.

Register file
-------------

CTRL and LOOP_DELAY are written by the ring only. ``mu_shift`` follows CTRL only while no
refresh or pass exchange is open, so one pass sees one step size. PASS_ERROR and STATUS bits
9:8 hold the values latched when the last pass was acknowledged. The three counts are 16 bits
and wrap. STATUS bit 4 is ``pass_req``, bit 5 is a capture in progress, and bit 6 is the
gate-enable state.

In release 1.1, CTRL bit 2 drives ``ser_invert`` straight from its register, so the bit holds
from the cycle after the write's decision, and a core reset clears it. The modulator's port
register takes it at the chain's next edge, which can be many cycles later while the gates are
closed (Interface, section Lane inversion).

Ring port
---------

``rc_req`` crosses through ``dpd_sync``, which keeps running through the core reset. During
reset the ``armed`` flag copies the inverse of the synchronised request, and after reset it is
set by the first low. A request whose synchronised level is high in the last reset cycle may
have been served before the reset, so it waits until it has been seen low. A request that rises
later, even in the first cycle after the reset, is served.

An access is taken in the cycle after the synchronised request is seen high with ``armed``
set, by registering ``rc_we``, ``rc_addr`` and ``rc_wdata``. The next cycle decides it from
the registered address and the state of that cycle.

.. list-table::
   :header-rows: 1

   * - decision
     - condition
   * - error
     - address outside the map, tap 3, or a write to ID, STATUS, PASS_ERROR, COUNTS or a capture
   * - busy
     - a table or capture access with the sequencer not in OPEN, or a shadow table access with
       a refresh or pass exchange open
   * - ok, register
     - register read or write, done in the decision cycle
   * - ok, table or capture
     - the exchange with the table block or the capture, then the response

Error takes precedence over busy. ``cr_ack`` rises with ``cr_status`` and ``cr_rdata`` and
stays high until the synchronised request is low.

A ring reset can drop the request and raise a new one while the core still serves the old
access. The port notes any cycle in which the synchronised request is low before the response,
completes the access (a write is performed), and returns to idle without raising ``cr_ack``.
The new request is then taken as usual, so it never receives the old response. Status and data have no reset, so a response
keeps its value through a core reset. For a register access or a refused one, ``cr_ack``
rises on the third edge after the first edge that samples ``rc_req`` high. For an accepted
table or capture access, ``ring_tbl_req`` or ``ring_cap_req`` rises on the fifth edge, and
``cr_ack`` rises on the edge after the first cycle in which the acknowledge is high.

A table or capture access is accepted only in OPEN, where at least D + 1 cycles remain before
the gates close. The table block and the capture must serve a ring access within that time.

Verification
------------

The unit test ``tests/units/controller/run.sh`` builds the controller with Verilator against
stubs of the gated regions, which respond only in cycles whose gate enable is high, and a ring
driver on clk_ring. It covers:

- 40,000 cycles of random and directed slot strobes, including strobes during init, short
  slots, repeated types, a transmit strobe at each cycle around the end of the drain and
  resets at random points, compared cycle by cycle against the model;
- refresh, pass, swap, ring table and ring capture exchanges whose acknowledge lands from four
  cycles before to two cycles after the gates close, with the exact swap cycle checked;
- every busy and error decision, bypass, ``mu_shift`` held through a pass, and the latched
  pass result;
- a capture cut by the slot end and one timed out after an obs reset, both retried;
- responders that hold their acknowledge for 400 or 1,500 clocked cycles after the request
  falls;
- a ring access across a core reset, a response held through a core reset, a request raised in
  the first cycle after reset and one raised during reset, a request dropped and replaced
  while its table access is pending, and the response latencies;
- ``adapt_enable`` cleared at offsets of 0 to 320 cycles from a transmit strobe, with a long
  capture, a held pass, a held capture acknowledge or a held refresh, set again at once or 200
  cycles later, and cleared in a swap that waits for its acknowledge. Every state of the cycle
  takes a clear, and the bit is set again while an old capture runs or closes, while an old pass
  runs and while a swap is open. A monitor fails any pass whose capture started before the last
  clear and any swap of a pass that started before it. The inputs and outputs of
  ``dpd_adapt_control`` in these cases are replayed through ``AdaptControl`` in
  ``model/controller.py``, which must agree in every cycle;
- in release 1.1, CTRL bit 2 written with the gates closed and open, its read-back beside the
  other bits, writes of other registers and a refused write that leave it alone, the ID, and
  its clear by a one-cycle reset. A monitor checks ``ser_invert`` in every cycle of the test
  against the last register write of CTRL, one cycle after its decision.

Monitors flag a request that rises while its acknowledge is high, one that falls before its
acknowledge (captures aside), ring table and capture fields that change while requested, a
response that changes while acknowledged, ``loop_delay`` changing while ``fb_req`` is high,
``mu_shift`` changing during a pass, gate enables that differ, ``fb_req`` rising before the
obs gate is open and ``pd_active`` high before the init has finished. The observation stub
takes three clk_obs edges to open its gate, the worst case of its synchroniser.

Synthesis with ``synth -top dpd_controller`` in Yosys gives 964 cells.
