Tables region
=============

The tables region takes baseband samples from the deframer, predistorts them and hands one
sample every four cycles to the interpolator. It holds the ingress, the magnitude index, the
predistorter with its shared complex multiply-accumulate, the six gain tables with their ports,
the table initialisation and the role register that selects the active copy of each tap. The
whole region runs on ``clk_tbl`` and is reset by ``core_rst_n``. The two arithmetic blocks,
``dpd_cmul`` and ``dpd_mag_index``, are also used by the adaptation.

All cycle numbers below count ``clk_tbl`` edges. While the gate is closed the region does not
move, so every latency holds in cycles that the region actually runs.

Ingress
-------

The ingress (``dpd_ingress``) takes samples on a valid/ready handshake into a two-entry skid
buffer and releases one sample every four cycles. The sample phase counts 0, 1, 2, 3 from reset
and ``x_valid`` is high exactly when ``sample_phase`` is 0. In that cycle ``x_i`` and ``x_q``
carry the oldest buffered sample, or zero when the buffer was empty. Every other unit keys its
schedule to ``sample_phase``.

.. list-table:: Ingress ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``bb_i``, ``bb_q``
     - in
     - sample, 16-bit two's complement
   * - ``bb_valid``
     - in
     - sample present
   * - ``bb_ready``
     - out
     - ``ready_q & rst_n``, a transfer happens in a cycle with both high
   * - ``window``
     - in
     - the controller's transmit window
   * - ``sample_phase``
     - out
     - 0 to 3, reset 0
   * - ``x_valid``, ``x_i``, ``x_q``
     - out
     - one sample at phase 0
   * - ``underrun``
     - out
     - sticky, cleared only by reset

The ready register is loaded every cycle with ``window`` and the condition that the buffer will
hold fewer than two samples after the cycle's transfers. ``bb_ready`` therefore follows
``window`` one cycle later, and no transfer can overflow the buffer. The register is ANDed with
the core reset, so ``bb_ready`` falls as soon as the reset asserts, without a clock edge.

In the phase 3 cycle the ingress moves the head of the buffer into the output register, or loads
zero when the buffer is empty. A sample accepted in cycle *c* into an empty buffer therefore
appears with ``x_valid`` in the following cycle.

.. list-table:: Handshake to ``x_valid`` with an empty buffer
   :header-rows: 1

   * - ``sample_phase`` in the transfer cycle *c*
     - ``x_valid`` cycle
   * - 0
     - *c* + 4
   * - 1
     - *c* + 3
   * - 2
     - *c* + 2
   * - 3
     - *c* + 5

Each sample already waiting in the buffer adds four cycles.

Underrun
   ``underrun`` is set in an ``x_valid`` cycle with ``window`` high and a zero fill sample,
   provided a buffered sample has already left the ingress in the same window. The fill samples
   between the rise of the window and the first sample are expected and do not count. A window
   in which the deframer never delivers a sample therefore does not raise ``underrun``.

Magnitude index
---------------

``dpd_mag_index`` computes idx(s) = min(255, isqrt((s.i² + s.q²) >> 14)) with floor square root,
which equals min(255, floor(\|s\| / 128)). It is a free-running pipeline with no reset and no
enable. The index of the sample presented in cycle *c* is on ``index`` in cycle *c* + 6.

.. list-table:: Index pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - fold each part to 15 bits and its sign
   * - 2
     - squares of the folded parts (``dpd_square_sum``)
   * - 3
     - energy = sum of the squares, radicand = energy bits 29 to 14, clamp flag = energy ≥ 2\ :sup:`30`
   * - 4
     - restoring square root, digits 7 to 5
   * - 5
     - digits 4 to 2
   * - 6
     - digits 1 and 0, clamp to 255

Complex multiplier
------------------

``dpd_cmul`` forms the exact product (a_i + j a_q)(b_i + j b_q), with p_i = a_i·b_i − a_q·b_q and
p_q = a_i·b_q + a_q·b_i in 33 bits. It is a free-running pipeline with no reset and no enable,
and the product of the operands presented in cycle *c* is on ``p_i`` and ``p_q`` in cycle
*c* + 3. From release 1.2 it uses three real products, k1 = b_i(a_i + a_q), k2 = a_i(b_q − b_i)
and k3 = a_q(b_i + b_q), with p_i = k1 − k3 and p_q = k1 + k2.

.. list-table:: Complex multiplier stages
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - pre-adders a_i + a_q, b_q − b_i and b_i + b_q (17 bits), radix-4 Booth digits of b_i, a_i and a_q (eight digits each)
   * - 2
     - the three 17 by 16 bit products from eight Booth rows each, held as a high part (bits 32 to 16, 17 bits) and a low part (bits 15 to 0 with their carries, 20 bits)
   * - 3
     - p_i = 2\ :sup:`16` (k1 high − k3 high) + k1 low − k3 low, p_q = 2\ :sup:`16` (k1 high + k2 high) + k1 low + k2 low

The pre-adders are one bit wider than the operands, so the form is exact for every operand,
−32768 included, and each product is at most 2\ :sup:`31` in magnitude. Splitting stage 2 at bit
16 keeps its carry chains to 20 bits. The operands should come straight from flops.

Sum of squares
--------------

``dpd_square_sum`` forms a² + b² of two signed 16-bit values exactly in 32 bits, with the latency
of ``dpd_cmul``. Stage 1 folds each value to y = x XOR s for its sign s, so that
x² = y² + s(2y + 1) with y only 15 bits wide. Stage 2 forms each square from the partial products
above its diagonal, each cross product once at twice its weight, split at bit 16 like the
multiplier. Stage 3 adds the two squares. The magnitude index and the adaptation's energy unit use
it.

Predistorter
------------

The predistorter computes

   z(n) = sat16(round14(x(n)·G\ :sub:`0`\ [idx(x(n))] + x(n−1)·G\ :sub:`1`\ [idx(x(n−1))] + x(n−2)·G\ :sub:`2`\ [idx(x(n−2))]))

per part, where G\ :sub:`m` is the active copy of tap m, the sum is exact (34 bits),
round14(v) = (v + 8192) >>> 14 and sat16 clamps to [−32768, 32767]. Table words hold the gain as
{gain_i[15:0], gain_q[15:0]} in Q2.14, with unity 0x4000. Samples from before the first sample
after reset count as zero.

One complex multiplier does the three products of a sample in three consecutive cycles. The
schedule of sample n, whose ``x_valid`` cycle is T, is fixed.

.. list-table:: Schedule of one sample
   :header-rows: 1

   * - Cycle
     - ``sample_phase``
     - Step
   * - T
     - 0
     - x(n) enters the index pipeline and the sample history
   * - T + 6
     - 2
     - idx(x(n)) registered, beside idx(x(n−1)) and idx(x(n−2))
   * - T + 8, T + 9, T + 10
     - 0, 1, 2
     - read requests of taps 0, 1 and 2 to their active tables
   * - T + 11, T + 12, T + 13
     - 3, 0, 1
     - gains of taps 0, 1 and 2 registered beside x(n), x(n−1), x(n−2)
   * - T + 15, T + 16, T + 17
     - 3, 0, 1
     - products accumulated, the first one with the rounding constant 8192
   * - T + 18
     - 2
     - round, saturate and register z(n)
   * - T + 19
     - 3
     - ``z_valid`` high with z(n)

The latency from ``x_valid`` to ``z_valid`` is 19 cycles, and ``z_valid`` is high in every
phase 3 cycle from cycle 19 after the reset on. The first ``z_valid`` carries z(0), the output
for the sample of the first ``x_valid`` cycle after reset.

Bypass
   ``pd_active`` is sampled once for each sample, in its tap 0 request cycle T + 8. When it is
   low the table reads of that sample are not issued and the gain registers load unity for tap 0
   and zero for taps 1 and 2, so z(n) = x(n) exactly with the same latency. A change of
   ``pd_active`` never splits a sample.

Role of a sample
   The three requests of a sample fall in one sample period, so they all read the copies
   selected by ``table_role`` in cycle T + 8.

Zero history
   The sample history has no reset. A sample counter, reset to zero and saturating at six,
   replaces x(n−1) by zero for sample 0 and x(n−2) by zero for samples 0 and 1. The counter also
   holds ``z_valid`` low until z(0).

Gain tables and ports
---------------------

Physical table t = 2·tap + copy is a ``fakeram7_256x32`` behind ``dpd_table_ram``. With
``table_role`` = r, copy r of each tap is active and copy 1 − r is the shadow. Each table has a
``dpd_table_port`` placed beside its macro, with one request select, a register stage on the macro
inputs and a register on the read data. A request in cycle *c* is registered at the end of *c*,
the macro is clocked at the end of *c* + 1 and the read data is on the port's output
(``tbl_adp_rdata[t]``) in cycle *c* + 3. The output register is shared by all requesters and
changes only after a read, so each requester samples it in its own *c* + 3 cycle.

The request select gives each cycle to one requester in a fixed order.

#. Initialisation, while it runs, takes every cycle of every table.
#. The active copy of tap m belongs to the predistorter in every cycle with ``sample_phase`` = m,
   whether or not ``pd_active`` is high.
#. The adaptation takes any other cycle in which it requests the table. It is never refused.
#. The ring takes a cycle that none of the above uses.

.. list-table:: Owner of each request cycle, outside initialisation
   :header-rows: 1

   * - Table
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
   * - active copy of tap 0
     - predistorter
     - adaptation, else ring
     - adaptation, else ring
     - adaptation, else ring
   * - active copy of tap 1
     - adaptation, else ring
     - predistorter
     - adaptation, else ring
     - adaptation, else ring
   * - active copy of tap 2
     - adaptation, else ring
     - adaptation, else ring
     - predistorter
     - adaptation, else ring
   * - shadow copy of any tap
     - adaptation, else ring
     - adaptation, else ring
     - adaptation, else ring
     - adaptation, else ring

The slot of the predistorter follows the role, so after a swap the adaptation must move its
accesses to the new shadow copies. A shadow table can serve the adaptation in every cycle, which
three lanes need.

Read during write
   A table port performs one access per cycle, so a read and a write never meet on one table in
   one cycle. Accesses take effect in the order of their request cycles. A read requested in any
   cycle after the request cycle of a write returns the written word, whoever the requesters are.

Macro model
   ``rtl/sim/fakeram7_256x32.sv`` models the macro for simulation. On a rising edge with
   ``ce_in`` high, a write stores ``wd_in`` and leaves ``rd_out`` unchanged, and a read loads
   ``rd_out`` with the stored word. With ``ce_in`` low nothing changes. Synthesis treats the
   macro as a black box.

Ring access
-----------

The ring asks for one table word at a time on a level handshake, with ``ring_tbl_addr`` =
{shadow, tap[1:0], entry[7:0]} and ``ring_tbl_we``, ``ring_tbl_wdata`` held while
``ring_tbl_req`` is high. The shadow bit is logical. It is resolved to a physical table with the
``table_role`` of the cycle in which the access is served, so an access that waits across a swap
reaches the copy that has the requested role after the swap.

An access is served in the first cycle, counting from the cycle after ``ring_tbl_req`` is seen
high, in which the table is free of initialisation, the predistorter slot and the adaptation.
When the ring and the adaptation meet on a table the adaptation wins and the ring waits for the
next free cycle. If the access is served in cycle g, ``ring_tbl_ack`` rises in cycle g + 4 with
``ring_tbl_rdata`` and both hold until ``ring_tbl_req`` falls. For a write the data has no
meaning. ``ring_tbl_ack`` falls in the cycle after that. The shortest access takes
five cycles from the request to the acknowledge. A request that falls before it is served is
dropped without an acknowledge. A ring access can wait indefinitely while the adaptation keeps a
table busy, for example a shadow table during a pass, which is why the controller answers such
accesses busy at once.

Initialisation
--------------

When ``init_req`` is seen high with ``init_ack`` low in cycle r, the region writes entry k of all
six tables in cycle r + 1 + k, for k = 0 to 255. Both copies of tap 0 get unity
({0x4000, 0x0000}) and both copies of taps 1 and 2 get zero. ``init_ack`` rises in cycle r + 257
and falls in the cycle after ``init_req`` is seen low. A ring access that arrives during
initialisation waits for its end. The adaptation must not request a table while initialisation
runs, and the controller keeps ``pd_active`` low meanwhile.

Swap
----

``table_role`` resets to 0. When ``swap_req`` is high with ``swap_ack`` low in a phase 3 cycle,
``table_role`` toggles at the end of that cycle and ``swap_ack`` rises with it, so the new role
takes effect in a phase 0 cycle and the three taps of a sample always read one role. A swap
request is acknowledged one to four cycles after it is first seen. If the new role and the ack
first appear in the ``x_valid`` cycle of sample k, samples k − 2 and later use the new role.
``swap_ack`` falls in the cycle after ``swap_req`` is seen low.

Reset
-----

``core_rst_n`` clears the sample phase, the skid buffer, ``bb_ready``, ``underrun``, the role,
the initialisation and ring state, the macro enables and the predistorter's sample counter and
per-sample flags. The tables, the sample history, the index and multiplier pipelines and the
data registers keep their contents. The first cycle after the reset is an ``x_valid`` cycle with
a zero sample. A table or ring access in progress when the reset asserts is lost, and a write may
or may not have reached the macro.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Module
     - Property, checked at every edge out of reset
   * - ``adp_outside_pd_slot``
     - ``dpd_table_port``
     - no adaptation request to the active copy of tap m in a cycle with ``sample_phase`` = m
   * - ``adp_outside_init``
     - ``dpd_table_port``
     - no adaptation request while initialisation writes
   * - ``ring_tap_in_range``
     - ``dpd_table_ring``
     - the tap field of a ring request is never 3

Unit test
---------

``tests/units/multiplier/run.sh`` drives ``dpd_cmul``, ``dpd_square_sum`` and the lag multiplier
with every combination of 13 extreme values on all four operands (−32768 and 32767 among them),
each operand through all 65,536 values and 200,000 random operand sets, against exact products.

``tests/units/tables/run.sh`` builds two Verilator benches. The first drives ``dpd_cmul`` and
``dpd_mag_index`` with 4096 operand sets each, a quarter of them extreme values and a third of
the index inputs on the boundaries between two indices. The second drives the ingress and the
whole predistorter block in the following order.

#. Initialisation, with a ring read waiting behind it, then a read of every table word.
#. A load of random tables through the adaptation port, and a read back of every word.
   Copy 1 holds gains in steps of 0x2000 and 0x4000, so that many sums fall exactly halfway
   between two outputs.
#. Ring writes and reads, and ring accesses to an active and a shadow table that meet 48
   adaptation accesses. The ring must be served in one of the two cycles after the last one.
#. A stream of 640 samples, a fifth of them at full scale, with two swaps, ``pd_active``
   toggled at random phases, a pause of the deframer that raises ``underrun``, and random
   adaptation and ring reads throughout.
#. A one-cycle core reset in mid-stream with ``pd_active`` held high.
#. A ring write that meets adaptation writes on a shadow table, and a read back.

The bench checks the table reads, ring data and waiting, initialisation and swap timing. A Python
check then replays the recorded ingress inputs through the cycle model of ``model/predistorter.py``
and compares every ingress output, and compares every z sample and its latency with the model.
Uninitialised flops start with random values.
