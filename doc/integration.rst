Integration notes
=================

These notes are for the chip team that places dpd_tx beside the serializer and its PLL. The ports,
registers and ring protocol are specified in Interface.

These notes describe release 1.0 (commit 875fe40) and, in Release 1.1, how release 1.1 (commit
4662665) differs from it. Their figures were measured on the final database of the closure run
(runs: Closure run). The release run (runs: Release 1.0) rebuilt that database byte for byte in a
fresh clone of 875fe40 and repeated the sign-off run and every own check (clock report, view check,
receive-slot power, area, scan shift, tables) with the same results; its build wrote the committed
views in views/ byte for byte.

Pin orders
----------

The flow places every pin by script (``flow/pins.tcl``) from the orders below. Left and right edges
are listed top to bottom, top and bottom edges left to right. The coordinates are those of the
placed database of the frozen RTL (runs: Placement at one lane), on the die of 231.552 x 144.720 um
that RTL freeze fixed. Every signal pin is 0.024 um wide and reaches 0.6 um into the die.

.. list-table::
   :header-rows: 1

   * - edge
     - facing
     - order
     - layer and pitch
   * - left
     - deframer
     - ``bb_slot``, ``bb_slot_tx``, ``bb_valid``, ``bb_ready``, ``bb_i[15]`` to ``bb_i[0]``,
       ``bb_q[15]`` to ``bb_q[0]``, from y = 66.492 down to y = 32.892 um, centred on the ingress
       below the gain tables
     - M4, 0.96 um
   * - bottom
     - serializer
     - ``ser_data[0]`` to ``ser_data[7]``, ``rst_core_n``, ``clk_core``, from x = 158.700 to
       x = 171.660 um, ending 2 um left of the keep-out so that the clock enters beside it
     - M5, 1.44 um
   * - top, right half
     - observation link
     - ``obs_valid``, ``obs_data[31]`` to ``obs_data[16]``, ``clk_obs``, ``rst_obs_n``,
       ``obs_data[15]`` to ``obs_data[0]``, centred over the feedback capture macros
     - M5
   * - top, left half
     - test
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]``
     - M5
   * - right
     - register ring
     - ``ring_out_valid``, ``ring_out_data[7]`` to ``ring_out_data[0]``, ``rst_ring_n``,
       ``clk_ring``, ``ring_in_valid``, ``ring_in_data[7]`` to ``ring_in_data[0]``, starting 4 um
       above the keep-out
     - M4, 0.96 um

``ser_data[0]`` is the earliest bit in time, so the serializer sees the bits in the order of its
pins. The deframer's I bus lies above its Q bus, most significant bit first.

The view check (``make view-check``) reads the pins back from the database. On the final database
of the closure run (runs: Closure run) the pins facing the serializer and the deframer are placed as
follows, and the LEF abstract has every pin of the database with the same layer and rectangle.

.. list-table:: Pins facing the serializer and the deframer as placed (um, pin centres)
   :header-rows: 1

   * - pin
     - edge
     - position
     - layer
   * - ``ser_data[0]`` to ``ser_data[7]``
     - bottom (serializer)
     - x = 158.700 to 168.780, step 1.440
     - M5
   * - ``rst_core_n``
     - bottom (serializer)
     - x = 170.220
     - M5
   * - ``clk_core``
     - bottom (serializer)
     - x = 171.660
     - M5
   * - ``bb_slot``
     - left (deframer)
     - y = 66.492
     - M4
   * - ``bb_slot_tx``
     - left (deframer)
     - y = 65.532
     - M4
   * - ``bb_valid``
     - left (deframer)
     - y = 64.572
     - M4
   * - ``bb_ready``
     - left (deframer)
     - y = 63.612
     - M4
   * - ``bb_i[15]`` to ``bb_i[0]``
     - left (deframer)
     - y = 62.652 to 48.252, step 0.960
     - M4
   * - ``bb_q[15]`` to ``bb_q[0]``
     - left (deframer)
     - y = 47.292 to 32.892, step 0.960
     - M4

Operation
---------

- The deframer must offer at most one sample every four cycles, as the 265.6 MS/s stream does. A
  transmit slot of L cycles then takes exactly L/4 samples. With ``bb_valid`` held high the
  two-entry skid buffer takes one or two samples more in each slot.
- ``LOOP_DELAY`` sets the start of the feedback capture in observation samples after the request.
  For a loop of D observation samples from the predistorter output to ``obs_data`` (the chain's own
  57 to 60 core cycles, about 15 samples, then the serializer, PA, fiber and observation receiver)
  the top programs D - 1, which centres the synchroniser's uncertainty in the lag search's window of
  one sample either way.
- The observation link delivers samples at the reference scale. The block applies no gain before
  indexing the tables with the feedback.
- Clearing ``adapt_enable`` discards the capture and every update not yet swapped in, so the tables
  stay as they are until the bit is set again. A pass in progress still runs to its end and counts
  in STATUS, but its update is not swapped in. Setting the bit starts a new cycle from a fresh
  capture (finding S7 in Design review).
- The ring master keeps at most four requests to the block waiting for their responses. The node
  queues four busy or error responses, and a fifth is dropped (finding S8 in Design review).
- A transmit strobe within two cycles of the release of ``rst_core_n`` falls inside the internal
  reset and is ignored.
- After ``rst_ring_n`` the ring node answers its first access about 10.25 us later, when its time-out
  of 1,024 ``clk_ring`` cycles has passed (Ring node).

Clocks and port budgets
-----------------------

The block was signed off with every input, the clock ports included, driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF. The top must drive each clock port at least
as hard. With that driver the ports see the slews below on the final database of the closure run
(runs: Closure run). Each clock port drives only an entry buffer next to it.

.. list-table:: Clock ports (SS / FF)
   :header-rows: 1

   * - clock
     - port capacitance (fF)
     - slew at the entry buffer (ps)
     - mean arrival at the port registers (ps)
   * - ``clk_core``
     - 2.63 / 3.12
     - 19.9 / 10.3
     - 244.5 / 164.3
   * - ``clk_obs``
     - 3.87 / 4.36
     - 25.1 / 13.2
     - 113.1 / 75.5
   * - ``clk_ring``
     - 2.57 / 3.06
     - 19.7 / 10.1
     - 166.3 / 123.2

The functional budgets are given in Interface (Ports) and count from the mean arrival at the port
registers, with a minimum delay of 0 ps outside the block. In the shift mode the tester's budget on
``scan_in`` and ``scan_out`` is that of the plan (Scan). The functional ports are then held and not
read, and each is bounded to 940 ps with no hold check. The resets are bounded to 940 ps with no
hold check in both modes, because each is released through its own synchroniser.

On another ASAP7 block, hold inside the block read 4 to 6 ps worse when it was timed flat in a
top than when it was timed alone (the sign-off command's closing notes), so the flow repairs hold
until at least 6 ps remain beyond the 8 ps uncertainty at FF in both modes. dpd_tx itself has not
been timed flat in a top. The worst
hold slack inside the block is +10.5 ps at FF in the functional mode and +7.9 ps in the shift
mode, at ``scan_in[14]`` (sign-off, Closure run). The budgets place the serializer's capturing
edge at the mean arrival of the block's port registers, so a later serializer clock takes its
lateness out of the output hold slack of ``ser_data``.

Power and supply
----------------

.. list-table:: Power (Closure run, and Scan-shift power for the shift mode)
   :header-rows: 1

   * - mode and run
     - power
   * - functional, workload testbench at SS
     - 105.4 mW, of which 72.7 mW in the SRAMs and 3.0 mW leakage
   * - functional, receive slot at SS, standard cells only
     - 2.20 mW, against 31.20 mW at full load (7.06%)
   * - scan shift at 100 MHz, SS, estimated without vectors (runs: Scan-shift power)
     - 15.9 mW, of which 4.8 mW in the SRAMs and 2.9 mW leakage

The SRAM figures rest on typical-only views and are estimates. At the workload's power the block's
own static drop is 1.52% (9.55 mV) on the worse rail, under the SRAMs of the
feedback capture, against the specification's 3% per rail. That drop counts from the M9 pins, so
the drop of the chip's grid to the pins adds to it.

VDD and VSS are pins on the block's M9 straps: 22 vertical straps of each net, 1.6 um wide, 10.8 um
apart within a net, the first VSS strap at x = 5.36 um and the first VDD strap at x = 8.56 um. They
run from y = 2.151 to 142.569 um, and the five of each net over the keep-out's columns start at
y = 44.47 um, above it. M8 carries horizontal straps of the same width and pitch inside the block;
they are not pins. The abstract obstructs M8 and M9 over the outline outside the keep-out, so the
chip's grid joins the block from above, through V9 onto every M9 strap. The drop above was computed
with every strap fed, so a strap that the chip leaves unjoined raises it.

Keep-out
--------

The keep-out spans x from 173.664 um to the right edge and y from 0 to 43.470 um (57.888 x
43.470 um). The block places no cell and no strap there, and its database obstructs M1 to M9 over
it, so no wire of the block is routed there. The abstract leaves it unobstructed on every layer.
It is kept for the serializer PLL's loop filter and regulator, which may use any layer there.
``clk_core`` enters 2 um left of it.

Two instances
-------------

The block is built and signed off in R0, and a second instance in R0 needs nothing further. A
mirror about the vertical axis (MY) leaves every wire and path as it is, but moves the keep-out,
the serializer pins and the clock entry to the bottom-left corner, reverses the order of the pins
along the bottom and top edges and puts the deframer pins on the right edge. The bottom and top
pins are centred 0.012 um plus a whole number of 0.048 um M5 tracks from the block's left edge, and
the die is 4,824 tracks wide, so a mirrored instance must stand 0.024 um off the track grid for its
pins to fall on tracks. The chip's M9 grid must then follow the mirrored strap positions. The
abstract declares no symmetry, and no mirrored instance has been placed or checked. A vertical
flip puts the keep-out on the top edge, away from the serializer.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/dpd_tx/views/``, one OpenROAD
session for each view and one for each corner and mode of the timing models. The text views (LEF,
Liberty and SDC) are also kept in ``views/`` in the repository. ``make views-commit`` copies them
there after ``make views``, and sign-off compares the copies with the next build. Each begins with a
comment line that names ``make views`` as its source.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dpd_tx.gds``
     - the layout, with the SRAM cells left empty as the platform ships them
   * - ``dpd_tx.lef``
     - abstract with the signal pins on M4 and M5 and the supply pins on the M9 straps; every layer
       is obstructed over the outline except the keep-out
   * - ``dpd_tx.v``, ``dpd_tx_power.v``
     - the routed netlist, without and with supply connections
   * - ``dpd_tx.spef``
     - extracted wires; the platform has one set of extraction rules, so it serves every corner
   * - ``dpd_tx_func.sdc``, ``dpd_tx_shift.sdc``
     - the constraints of each mode as the sign-off reads them, with propagated clocks
   * - ``dpd_tx_MODE_CORNER.lib``
     - timing models for SS, TT and FF in each mode

The timing models are written one corner a session, because with several corners loaded the fast
model takes the slow clock-to-output and hides hold at the top. They are written from the
constraints without the port driving cell, the output load and the port budgets, so the ports see
an ideal edge and the chip adds its own driver, load and budgets.

Release 1.1
-----------

Release 1.1 adds the lane inversion (Interface, Lane inversion): CTRL bit 2 ``ser_invert``
complements ``ser_data``, and ID reads 0xD7D0_0101. It is the 1.0 layout with an ECO of 19 cells
(runs: ECO 1.1), so the outline, pins, pin order, placement of every 1.0 cell and the clock tree are
those of 1.0, and sign-off checks that they are ([frozen] in the 1.1 sign-off configuration). The
release run of 1.1 (runs: Release 1.1) rebuilt 1.0 and the ECO in a fresh clone of 4662665, gave
SIGNOFF PASS for both, and built the committed views in views/ and views-1.1/ byte for byte; the
figures below are those of that run and of the checkout's build alike.

- The ports, the LEF abstract and the supply straps are unchanged. ``views-1.1/dpd_tx.lef`` equals
  ``views/dpd_tx.lef`` byte for byte.
- ``ser_data`` is still driven by its port registers on the same leaf, and its clock-to-output in
  the timing models moved by less than 1 ps (0.93 ps at most, at SS). Every other arc of the 1.1
  models lies within 1.15 ps of 1.0's. The largest moves are on the scan inputs and on
  ``ser_data``, next to the rerouted nets.
- The SDCs of 1.1 name a different ``clk_ring`` register as the reference pin of the ring input
  budgets (``u_ring_node.response_data[20]`` for ``[10]``). Both registers are on the same leaf,
  and the budgets are the same.
- Hold at FF keeps more than 6 ps beyond the uncertainty in both modes: the worst of the block is
  unchanged (+10.5 ps func, +7.9 ps shift), and the worst on a path that the change touches is
  +17.0 ps.
- Scan chain 5 has one flop more (840) and no longer inverts, because the new register sits in it
  ahead of ``pd_bypass``. The test program must take the chain's length and polarity from 1.1's
  netlist.
- The power figures of 1.0 hold for 1.1 within 0.1 mW (105.42 against 105.41 mW).

Release 1.2
-----------

Release 1.2 is a new implementation of 1.1's function and register map, released at a3aa088: its
release run in a fresh clone gave SIGNOFF PASS with every own check passing, and the views in
views/ are those it built (runs: Release 1.2). The figures below come from that run, which
repeated the build of 3ea6275's flow from 6848fe3's placement (runs: Build of release 1.2 at
6848fe3).

- The LEF abstract is equal to 1.1's byte for byte: the outline, the pins, the pin order, the
  supply straps and the keep-out do not change, and the chip keeps its floorplan.
- GDS, the netlists, the SPEF and the Liberty models change. The models' area is 14,789 um² against
  1.1's 16,605 um², and port capacitances and arc values move: ``bb_ready``'s clock to output at
  1.44 fF, for example, reads 323.2 ps at FF against 334.5 ps. The chip must time with the 1.2
  models.
- The SDC views name other reference pins for the port budgets (for example
  ``u_modulator.g_unit[2].u_submodulator.slot[297]`` for the baseband ports), with the same budgets.
- The scan chains are stitched by clock leaf: the core chains hold 812 or 813 flops, ``clk_obs``'s
  94 and ``clk_ring``'s 234 (11,699 flops). The test program must take the chains' lengths, order and
  polarity from the 1.2 netlist.
- Power at SS over the workload is 100.8 mW (72.7 mW in the SRAMs), against 105.4 mW. Standard
  cells take 26.77 mW at full load and 1.89 mW in the receive slot (7.05%). IR drop is 1.51%.
- Hold at FF keeps +8.7 ps in the functional and the shift mode, 6 ps and more beyond the
  uncertainty, but less than 1.1's +10.5 ps. clk_core insertion is 307.4 ps at SS and 204.7 ps at
  FF, 17 and 8 ps later than 1.1's, which the models' insertion-delay arcs carry.

Timing models against the block
-------------------------------

Each model is the table set that OpenSTA's ``write_timing_model`` writes, with a constant OCV
offset added to every setup, hold, clock-to-output and combinational arc. ``write_timing_model``
ignores ``set_timing_derate``. A model written with and without the 5% derate came out the same
apart from its name, and it was optimistic against the block's sign-off timing by up to 43 ps on
setup and 22 ps on hold. The offsets are measured in the session that writes the model. After the
tables are written, every arc is timed from its port (or to it) with a zero delay against the
ideal edge of its clock and the constraints' 4 fF on the outputs, once without the derate and once
with the constraints' derate lines, and the arc's table moves by the difference in slack of its
worst path. On the closure database the offsets run at SS from 2.1 to 41.6 ps in the functional
mode and from 3.3 to 40.7 ps in the shift mode, at FF from 1.3 to 24.3 ps. The clock tree path arcs (the
insertion delays) are left as written, without the derate.

The offset is the same at every load of a clock-to-output table, so away from 4 fF the model
leaves out 5% of the output driver's change of delay from its value at 4 fF. At SS this makes the
model up to 2.4 ps optimistic at 23 fF and about 0.4 ps pessimistic at 1.44 fF.

The models are written without ``set_load`` on the outputs. ``write_timing_model`` times clock to
output at the constraints' load and then adds the driver's change of delay from the pin's own wire
to each load of the table, so with the 4 fF in place that load was counted twice and clock to
output came out 10 to 13 ps late at SS and 5 to 6 ps at FF.

The view check (``make view-check``) compares the committed models at SS and FF with the block's
own timing. The own timing is OpenSTA on the routed database and its SPEF, one corner and mode a
session, with the sign-off constraints less the port driver and with a zero delay at each port
against the ideal edge of its clock. Setup at a port is the latest data arrival at the capturing
register less that register's clock arrival plus its setup time. Hold is the register's clock
arrival less the earliest data arrival plus its hold time, and clock to output is the latest
arrival at the port at the constraints' 4 fF load. The model is read as text and looked up at that
load plus its pin capacitance. The functional ports are compared in the functional mode and the
scan ports in the shift mode, and the check allows 2 ps on every arc. Linear interpolation between
the table's 2.88 and 5.76 fF points differs from the table's curve by about 0.1 ps at 4 fF, so the
2 ps cover the interpolation with room to spare. The check also compares every pin of the LEF
with the database (layer and rectangle) and requires the obstructions on M1 to M9 to cover the
outline outside the keep-out and nothing inside it.

The own timing and the offsets are separate sessions with separate code. The own timing takes
arrival, clock arrival and setup or hold time from its own path search and never reads the model,
and the offsets take only slacks. Both run the same OpenSTA on the same database, SPEF and derate
lines, though, so the check confirms that the derate was carried into the model as OpenSTA
applies it at sign-off. It cannot find a fault in OpenSTA's derating itself.

On the final database of the closure run (runs: Closure run) the LEF agrees with the database on all
137 pins and on the keep-out, and the models pass on all 880 arcs compared. Setup and hold agree to
within 0.01 ps. Clock to output is 0.2 to 0.7 ps early in the model at both corners (0.64 ps at
most). Up to 0.5 ps
of this is in ``write_timing_model``'s tables, which differ by as much from the block's own timing without
the derate, and up to 0.2 ps (in the shift mode) is in the offsets.
The same check on the models written before these changes fails on 874 of the 880 arcs. The
table gives the worst arc of each port group as model / own timing, and the largest difference of
any arc in the group.

.. list-table:: Input setup and hold at the ports, model / own timing (ps)
   :header-rows: 1

   * - port
     - clock
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - largest difference
   * - ``bb_i``
     - ``clk_core``
     - 16.6 / 16.6
     - 115.0 / 115.0
     - -44.9 / -44.9
     - 116.9 / 116.9
     - 0.00
   * - ``bb_q``
     - ``clk_core``
     - 15.1 / 15.1
     - 117.5 / 117.5
     - -45.2 / -45.2
     - 116.1 / 116.1
     - 0.00
   * - ``bb_slot``
     - ``clk_core``
     - -56.4 / -56.4
     - 152.8 / 152.8
     - -65.2 / -65.2
     - 113.6 / 113.6
     - 0.00
   * - ``bb_slot_tx``
     - ``clk_core``
     - -91.6 / -91.6
     - 164.5 / 164.5
     - -82.8 / -82.8
     - 126.2 / 126.2
     - 0.00
   * - ``bb_valid``
     - ``clk_core``
     - 128.8 / 128.8
     - 134.1 / 134.1
     - 50.7 / 50.7
     - 121.1 / 121.1
     - 0.00
   * - ``obs_data``
     - ``clk_obs``
     - 68.5 / 68.5
     - 39.1 / 39.1
     - 11.4 / 11.4
     - 42.5 / 42.5
     - 0.00
   * - ``obs_valid``
     - ``clk_obs``
     - 178.8 / 178.8
     - 37.0 / 37.0
     - 90.2 / 90.2
     - 34.6 / 34.6
     - 0.00
   * - ``ring_in_data``
     - ``clk_ring``
     - 461.3 / 461.3
     - 99.3 / 99.3
     - 212.2 / 212.2
     - 89.8 / 89.8
     - 0.00
   * - ``ring_in_valid``
     - ``clk_ring``
     - 582.2 / 582.2
     - 1.1 / 1.1
     - 258.7 / 258.7
     - 39.1 / 39.1
     - 0.00
   * - ``scan_in`` (shift)
     - ``clk_core``
     - 22.3 / 22.3
     - 178.6 / 178.6
     - 5.9 / 5.9
     - 127.1 / 127.1
     - 0.00
   * - ``scan_in`` (shift)
     - ``clk_obs``
     - -2.4 / -2.4
     - 57.4 / 57.4
     - -17.9 / -17.9
     - 51.1 / 51.1
     - 0.00
   * - ``scan_in`` (shift)
     - ``clk_ring``
     - -17.2 / -17.2
     - 103.7 / 103.7
     - -36.7 / -36.7
     - 82.2 / 82.2
     - 0.00

.. list-table:: Clock to output at the constraints' port load, model / own timing (ps)
   :header-rows: 1

   * - port
     - clock
     - SS latest
     - FF latest
     - FF earliest (own timing)
     - largest difference
   * - ``bb_ready``
     - ``clk_core``
     - 537.3 / 537.5
     - 343.1 / 343.4
     - 231.2
     - 0.27
   * - ``ring_out_data``
     - ``clk_ring``
     - 422.5 / 422.7
     - 247.6 / 247.8
     - 167.7
     - 0.26
   * - ``ring_out_valid``
     - ``clk_ring``
     - 384.8 / 385.1
     - 240.8 / 241.1
     - 209.3
     - 0.25
   * - ``ser_data``
     - ``clk_core``
     - 378.5 / 378.8
     - 233.8 / 234.0
     - 193.9
     - 0.30
   * - ``scan_out`` (shift)
     - ``clk_core``
     - 501.8 / 502.1
     - 304.0 / 304.3
     - 196.4
     - 0.64
   * - ``scan_out`` (shift)
     - ``clk_obs``
     - 303.3 / 303.6
     - 181.5 / 181.8
     - 155.5
     - 0.28
   * - ``scan_out`` (shift)
     - ``clk_ring``
     - 346.0 / 346.3
     - 216.2 / 216.5
     - 190.3
     - 0.28

LEF: 137 of 137 pins equal the database; obstructions on 9 of 9 routing layers leave the keep-out free.

Known limitations
-----------------

- The SRAM views are typical-only, so the figures at the macro pins, the macro power and the drop
  are estimates.
- The timing models carry the latest clock to output only. A hold check at the top against a model
  uses that figure, so the earliest clock to output of the block's own timing is listed in the table
  above.
- The 5% derate enters each model as a constant offset per arc, measured at the constraints' 4 fF
  load. At other loads the clock-to-output tables keep the slope of the underated model, worked
  out as about 2.4 ps optimistic at 23 fF at SS and not checked. The insertion-delay arcs
  carry no derate.
- The TT models of 1.0 and 1.1 were not compared with the block's own timing. Those of 1.2 are
  (``make view-check``, SS, TT and FF).
- dpd_tx has not been timed flat in a top. The 6 ps of hold left beyond the uncertainty rests on
  figures measured on another block (Clocks and port budgets).
- The power in the scan shift mode is estimated without vectors, with every scan flop's output
  changing in half the cycles, and was not simulated. The capture cycles between shifts were not
  estimated.
- No mirrored instance has been placed or checked (Two instances).
- In the shift mode the ``test_mode`` constant of the delivered SDC disables the clock gates' CLK
  to GCLK arc in OpenSTA with the platform's gate model, which leaves the 22,208 endpoints behind
  the gates untimed. Time the shift mode with that arc enabled, or without the constant on the
  gates' test enable.
- A ring master that keeps more than four requests waiting at the node loses the fifth busy or
  error response (Interface). The bench's ring run fills the queue with two error and two busy
  responses and checks that the fifth, busy, is dropped. With well-formed requests only, the queue
  was not seen to hold more than two, and whether four busy responses can be queued at once was
  not settled.
- The modulator's in-band SQNR is 19.3 dB at a full-scale tone, against 46.7 dB for a serial loop,
  a property of the block-parallel architecture (Modulator block and overlap in the plan). It stands
  as the open finding S5 in Design review.
