Adaptation
==========

The adaptation engine updates the shadow gain tables from the two captures. It runs on
``clk_adp`` and resets with ``core_rst_n``. The controller gives it two operations, each a
level request with a level acknowledge. A refresh copies the three active tables into their
shadow copies. A pass first searches the lag between the captures and then runs the
indirect-learning gradient over samples 3 to 1,022, writing the shadow tables and summing the
error energy. The number of complex MAC lanes is ``ADAPT_LANES`` (1 to 3), and a pass takes
6/L cycles a sample on L lanes.

The engine is built from the following modules.

.. list-table::
   :header-rows: 1

   * - module
     - count
     - function
   * - ``dpd_adaptation``
     - 1
     - pass schedule, capture and table request registers, sample histories, active reads,
       estimate and error
   * - ``dpd_pass_sequencer``
     - 1
     - refresh and pass handshakes, sample window counters, end of the pass
   * - ``dpd_lag_search``
     - 1
     - capture sweeps, magnitude correlation, exact comparison of the three lags
   * - ``dpd_lag_magnitude``
     - 4
     - eight-bit magnitude estimate of one sample, three stages
   * - ``dpd_lag_multiplier``
     - 2
     - sequential 44 x 22 bit multiplier, two bits a cycle; a digit of 3 adds the multiplicand and its double in one three-input sum
   * - ``dpd_adapt_lane``
     - L
     - operand select and register, one ``dpd_cmul``
   * - ``dpd_energy_unit``
     - 1
     - abs(a)² on one ``dpd_square_sum``, error energy sum
   * - ``dpd_mag_index``
     - 1
     - feedback index idx(y)
   * - ``dpd_shadow_rmw``
     - 3
     - rounding, shift, forwarding and saturating add of one tap's shadow update

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk_adp`` and the synchronous core reset
   * - ``sample_phase``
     - in
     - 2
     - predistorter slot counter of the tables region
   * - ``table_role``
     - in
     - 1
     - copy ``table_role`` of each tap is active, the other copy is the shadow
   * - ``mu_shift``
     - in
     - 4
     - step size of the update, held by the controller while a pass is open
   * - ``refresh_req``, ``refresh_ack``
     - in, out
     - 1
     - refresh handshake
   * - ``pass_req``, ``pass_ack``
     - in, out
     - 1
     - pass handshake
   * - ``pass_lag``
     - out
     - 2
     - lag of the last pass, two's complement
   * - ``pass_error``
     - out
     - 32
     - error energy of the last pass
   * - ``adp_tbl_req``, ``adp_tbl_we``, ``adp_tbl_addr``, ``adp_tbl_wdata``
     - out
     - 6, 6, 48, 192
     - table requests, one register set per physical table
   * - ``tbl_adp_rdata``
     - in
     - 192
     - table read data, 3 cycles after the request
   * - ``adp_ref_req``, ``adp_ref_addr``, ``ref_adp_rdata``
     - out, out, in
     - 1, 9, 64
     - reference capture read, data 3 cycles after the request
   * - ``adp_fb_req``, ``adp_fb_addr``, ``fb_adp_rdata``
     - out, out, in
     - 1, 9, 64
     - feedback capture read, data 3 cycles after the request

Every request output is a register. ``pass_lag`` and ``pass_error`` are valid from the rise of
``pass_ack`` until the next pass starts, and the controller latches them when it sees
``pass_ack``.
``pass_error`` is zero and ``pass_lag`` is 0 after reset.

Arithmetic
----------

The captures hold z(k), the reference, and y(k), the feedback, for k = 0 to 1,023.

**Lag search.** The magnitude estimate of a sample is
mag(s) = (max(abs(I), abs(Q)) + (min(abs(I), abs(Q)) >> 1)) >> 8, with abs(-32768) = 32768, so mag is at
most 192. For each lag l in {-1, 0, +1}:

- C(l) = sum over k = 3..66 of mag(z(k)) · mag(y(k + l))
- E(l) = sum over k = 3..66 of mag(y(k + l))²

Lag a beats lag b when C(a)² · E(b) > C(b)² · E(a), which compares C²/E exactly without a
division, with a ratio of 0 wherever E = 0. The candidates are taken in the order 0, -1, +1, and
a later one replaces the best only if it is strictly greater. Since E(l) = 0 forces C(l) = 0,
the only case the products do not decide is E(b) = 0, where a wins exactly when C(a) ≠ 0.

**Pass.** For n = 3 to 1,022 in ascending order, with a_m = y(n − m + lag) for m = 0, 1, 2:

- idx_m = idx(a_m) and g_m = G_m[idx_m] from the active table of tap m
- ẑ(n) = sat16(round14(Σ_m a_m · g_m)), summed at full precision, I and Q apart
- e(n) = sat16(z(n) − ẑ(n)), I and Q apart
- p_m = conj(a_m) · e(n), so p.i = a.i·e.i + a.q·e.q and p.q = a.i·e.q − a.q·e.i, exact
- δ_m = (p_m + 2^(15+μ)) >>> (16 + μ) for each part, with μ = ``mu_shift``
- S_m[idx_m] = sat16(S_m[idx_m] + δ_m) for each part, on the shadow table of tap m, applied
  in sample order so that an update sees every earlier update of its entry
- pass_error = min(2³² − 1, Σ_n ((e.i² + e.q²) >> 16))

Each term of pass_error is at most 2^15 and 1,020 terms stay below 2^25, so the engine keeps a
25-bit sum and the clamp is never reached. δ lies in [−32768, 32768] and needs 17 bits.

Lag search
----------

The search reads words 1 to 34 of both captures once a cycle, which gives z(2..69) and
y(2..69). The reference magnitudes are delayed one cycle so that reference word w meets
feedback words w − 1, w and w + 1. The two sample pairs of one word then form three pair
products at once on the MAC lanes, which are otherwise idle during the search. With
A = (mag z(2w), mag z(2w+1)) and B = (mag y(2w+l+1), mag y(2w+l)) as complex operands,
the imaginary part of A · B is the contribution of k = 2w and 2w + 1 to C(l). The reference
magnitude of k = 2 (word 1) and of k = 67 (word 33) is forced to zero.

At three lanes one sweep of 34 words forms all three correlations. At two lanes the second
sweep forms C(+1), and at one lane three sweeps form C(-1), C(0) and C(+1) in turn. The energy
unit sums mag(y(2w))² + mag(y(2w+1))² in the first sweep. E(-1) takes words 1 to 32, E(+1)
takes words 2 to 33, and E(0) takes words 1 to 33 less mag(y(2))² + mag(y(67))², which the
energy unit forms in the cycle after word 33.

The comparison uses two sequential multipliers of 12 cycles each (a load cycle and eleven
two-bit digits). In the step numbering of the search, step 0 is the cycle after the request is
seen and t0 is the first step with every sum complete.

.. list-table::
   :header-rows: 1

   * - step
     - multiplier A
     - multiplier B
   * - t0
     - Q(-1) = C(-1)²
     - Q(0) = C(0)²
   * - t0 + 12
     - Q(-1) · E(0)
     - Q(0) · E(-1)
   * - t0 + 24, t0 + 25
     - compare, then decide -1 against 0
     -
   * - t0 + 26
     - Q(+1) = C(+1)²
     - Q(w) · E(+1), w the winner so far
   * - t0 + 38
     - Q(+1) · E(w)
     -
   * - t0 + 50, t0 + 51
     - compare, then decide +1 against w
     -

The compare splits the 66-bit products into two 33-bit halves in one stage and combines them
in the next. The lag register is valid from step t0 + 52. t0 is 46, 79 and 113 at three, two
and one lanes.

Pass schedule
-------------

The pass runs in sample windows of W = 6/L cycles. Window j starts with the feedback read of
y(j), and every later step of window j happens at a fixed offset from its start. Because the
feedback stream does not depend on the lag, the front starts before the search has decided.
The reference read of window j fetches z(n) with n = j − lag, and window j carries a sample of
the pass only when n is in 3..1022. That test is made at the reference read, the first step
that needs the lag, so the front may start up to 2W + (reference offset) − 1 cycles before the
lag register is valid. The front reads y(0) up to y(1022 + lag), which is 1,023 + lag windows.

Operation k of a window runs on lane k mod L in window cycle ⌊k/L⌋. Operations 0 to 2 are the
products a_m · g_m, and operations 3 to 5 are the gradients of taps 0 to 2. A gradient lane
multiplies (a.q + j·a.i) by e, whose imaginary part is Re(p) and whose real part is −Im(p).
Swapping the parts of a keeps −32768 exact where a negation would overflow, and the rounding
stage subtracts the real part instead of adding it. The gradients of window j run BACK windows
later, when e(j) is ready.

The offsets of one window at three lanes are listed below. Each register named loads at the end
of the cycle given.

.. list-table:: Window offsets at three lanes (W = 2, BACK = 3)
   :header-rows: 1

   * - offset
     - step
   * - 0
     - feedback read of the word holding y(j)
   * - 3
     - y(j) registered, index unit starts
   * - 10
     - idx(y(j)) out, active read of tap m set up at idx(y(j − m))
   * - 11 or 12
     - active read request of each tap
   * - 15
     - gains g_0..g_2 registered
   * - 16
     - products a_m · g_m on lanes 0, 1, 2
   * - 18
     - reference read of z(j − lag), when j − lag is in 3..1022
   * - 20
     - sum of the products + 8192 registered
   * - 21
     - ẑ registered, z arrives
   * - 22
     - e registered
   * - 23
     - gradients of taps 0, 1, 2 on lanes 0, 1, 2, and abs(e)² on the energy unit
   * - 25
     - shadow read requests S_m[idx_m]
   * - 27
     - gradient products, rounding add, error energy added
   * - 28
     - shift by 16 + μ, shadow data registered, forwarding matches registered
   * - 29
     - new entries into the write data registers
   * - 30
     - shadow write requests

In steady state every resource works in a fixed cycle of the two-cycle window.

.. list-table:: Three-lane slots in the cycles of window j (j counts feedback reads)
   :header-rows: 1

   * - resource
     - window cycle 0
     - window cycle 1
   * - feedback capture
     - read y(j)
     -
   * - reference capture
     - read z of window j − 9
     -
   * - lane m (m = 0, 1, 2)
     - a_m · g_m of window j − 8
     - gradient of tap m of window j − 11
   * - active table of tap m
     - delayed read of window j − 6
     - read of window j − 5
   * - shadow table of tap m
     - write of window j − 15
     - read of window j − 12

Each shadow port is therefore busy in every cycle, and each lane forms one product every cycle.

At two and one lanes the same structure holds with these offsets.

.. list-table:: Offsets at two and one lanes
   :header-rows: 1

   * - step
     - two lanes (W = 3, BACK = 3)
     - one lane (W = 6, BACK = 1)
   * - products of taps 0, 1, 2 (lane)
     - 16 (0), 16 (1), 17 (0)
     - 16, 17, 18 (0)
   * - sum, ẑ, e
     - 21, 22, 25
     - 22, 23, 24
   * - reference read
     - 21
     - 20
   * - gradients of taps 0, 1, 2 (lane)
     - 26 (1), 27 (0), 27 (1)
     - 25, 26, 27 (0)
   * - shadow reads of taps 0, 1, 2
     - 28, 29, 29
     - 27, 28, 29
   * - shadow writes of taps 0, 1, 2
     - 33, 34, 34
     - 32, 33, 34

At two lanes, lane 0 forms a_0·g_0, a_2·g_2 and the gradient of tap 1 in window cycles 1, 2
and 0, and lane 1 forms a_1·g_1 and the gradients of taps 0 and 2 in cycles 1, 2 and 0. A
product that arrives before the last product of its sample waits in a register.

Active table slots
------------------

The predistorter owns the active table of tap m in every cycle with ``sample_phase`` = m. The
engine sets up each active read one cycle ahead and predicts the phase of the request cycle as
``sample_phase`` + 1, which holds because all core regions stop on the same edge. A read that
would fall into the predistorter's slot is issued one cycle later. The data then arrive at
offset 14 or 15, and the gain register takes whichever cycle brought them. The engine never
requests an active table in its predistorter slot and never writes an active table. A shadow
table takes a request in any cycle.

Forwarding
----------

The read of S_m[idx_m] for sample n is requested 5 cycles before its write. A write requested
in the same cycle as a read or later is not seen by that read, so the updates of the previous
⌊5/W⌋ samples are still in flight. That is two samples at three lanes, one at two lanes and
none at one lane. The update stage compares idx_m(n) with the entries of those samples and
takes the newest matching result, the write data register for sample n − 1 and a copy of it
for n − 2, instead of the table data. A match counts only when the earlier window carried a
sample of the pass.

Refresh
-------

Each tap copies its 256 entries independently. An active read is requested in every cycle
that is not the predistorter's slot of that table, and the data are written into the same entry
of the shadow table four cycles after the read. A refresh takes 348 cycles from the request to
the acknowledge.

Handshakes
----------

Both operations follow the 4-phase rule. The engine starts an operation on req && !ack when
it is idle, a refresh first if both requests are high. When the last shadow write has been
requested it raises ack in the next cycle and holds it until req is low, then drops it. An
operation whose request fell before it finished completes without raising ack. The pass
acknowledge follows the last shadow write request of the last sample.

A stopped ``clk_adp`` freezes the operation with every other core region, so a pass that
spans receive slots continues where it stopped and gives the same result.

Cycle counts
------------

With the request seen in cycle 0, the front starts at cycle T0, and the acknowledge rises at
T0 + W · (1022 + lag) + 31 at three lanes and at T0 + W · (1022 + lag) + 35 at two and one
lanes. T0 is set by the search. The unit testbench measured the following, counting the
cycles with req high and ack low.

.. list-table::
   :header-rows: 1

   * - lanes
     - T0
     - pass cycles, lag -1 / 0 / +1
     - budget 6500/L
     - search and fill
     - its budget
   * - 3
     - 78
     - 2151 / 2153 / 2155
     - 2166
     - 115
     - 126
   * - 2
     - 106
     - 3204 / 3207 / 3210
     - 3250
     - 150
     - 190
   * - 1
     - 135
     - 6296 / 6302 / 6308
     - 6500
     - 188
     - 380

Search and fill is the worst pass less 1,020 · W cycles.

Size
----

Yosys (``synth -flatten``, generic cells) gave the following for the whole engine at 1.0. Each lane
was one ``dpd_cmul`` of about 7,300 cells with its operand registers; from release 1.2 the
three-product form takes about 5,100 cells in the project synthesis (Release 1.2 in the plan). The search is about
5,300 cells, the index unit 3,300 and the energy unit 3,300.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - flip-flops
   * - 1
     - 24,227
     - 3,109
   * - 2
     - 32,250
     - 3,769
   * - 3
     - 39,884
     - 4,306

Verification
------------

The Python model ``adaptation`` is bit-exact for the lag search, the refresh and the pass, and
takes the index and the predistorter arithmetic from the model ``predistorter``.
The unit testbench drives the engine with behavioural tables and captures that return garbage
in every cycle but the one that answers a request, and compares the tables, the lag and the
error with the model at one, two and three lanes. Its cases cover rising and falling envelopes
at each lag (the aligned lag wins), runs and repeats of equal indices at distances 1, 2 and 3,
saturation of ẑ, e and the shadow entries at μ = 0 and 15, zero energy at some lags, exact
ties, magnitudes small enough that the low product half decides, both table roles, and passes
and refreshes frozen by stopping the clock in the search and in the pass.

Verification needs these rules.

- No request to an active table in a cycle with ``sample_phase`` equal to its tap, and no
  write to an active table.
- The pass cycles stay within 6500/L for every lag, and the refresh within 1,024 cycles.
- ``pass_lag`` and ``pass_error`` equal the model's once ``pass_ack`` is high.
- Each acknowledge rises once per request and falls only after its request.
