Integration notes
=================

These notes are for the chip team that places dpd_tx beside the serializer and its PLL. The ports,
registers and ring protocol are specified in Interface.

Pin orders
----------

The flow places every pin by script (``flow/pins.tcl``) from the orders below. Left and right edges
are listed top to bottom, top and bottom edges left to right. The coordinates are those of the
placed database of the frozen RTL (runs: Placement at one lane), on the die of 231.552 x 144.720 um
that RTL freeze fixed.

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

Operation
---------

- The deframer must offer at most one sample every four cycles, as the 265.6 MS/s stream does. A
  transmit slot of L cycles then takes exactly L/4 samples. With ``bb_valid`` held high the
  two-entry skid buffer takes one or two samples more in each slot.
- ``LOOP_DELAY`` sets the start of the feedback capture in observation samples after the request.
  For a loop of D observation samples (PA, fiber and observation receiver) we program D - 1, which
  centres the synchroniser's uncertainty in the lag search's window of one sample either way.
- The observation link delivers samples at the reference scale. The block applies no gain before
  indexing the tables with the feedback.
- Clearing ``adapt_enable`` stops the next step from starting, but a capture that is complete waits
  for its pass. Setting the bit again runs the pass on that capture, which can be old. We clear the
  bit and reset the core, or let one full cycle run, before relying on the tables again (listed as
  finding S7 in Design review).
- A transmit strobe within two cycles of the release of ``rst_core_n`` falls inside the internal
  reset and is ignored.
- After ``rst_ring_n`` the ring node answers its first access about 10.25 us later, when its time-out
  of 1,024 ``clk_ring`` cycles has passed (Ring node).

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/dpd_tx/views/``, one OpenROAD
session for each view and one for each corner and mode of the timing models.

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
constraints without the port driving cell, so the ports see an ideal edge and the chip adds its own
driver. The keep-out is left out of the abstract's obstructions, because the chip places the
serializer PLL's loop filter and regulator there.
