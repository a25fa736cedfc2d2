Design review
=============

The plan was reviewed against the requirements before design work began, and a second review of the plan
followed. Each row gives the failing case that was shown, its severity, the fix that the specification now
carries (or the reason for none) and the test or run that covers it. Run names refer to the top-level testbench
(``+test=NAME``), unit tests to ``tests/units/NAME/run.sh``. Where a covering run does not exist yet or does not
pass, the row says so in the last column.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The reference capture was the delayed one. The feedback is the PA's answer one loop delay later, so no
       reference delay could align the two and every pass would shrink the tables.
     - high
     - The reference starts on the sample after the request. The feedback capture starts a programmable number of
       observation samples after the request arrives (16-bit counter). The lag search covers only the
       synchroniser's one sample either way.
     - ``workload`` with the PA model at a loop delay of several hundred samples; the pass result is checked
       against the testbench's own pass reference. Unit test ``capture`` (loop delay).
   * - R2
     - The obs gate's enable synchroniser was clocked behind the obs gate, so after the first receive slot the
       gate could never reopen.
     - high
     - clk_obs splits at its entry into an ungated branch (reset and enable synchronisers) and the gated branch.
       An obs reset opens the gate.
     - ``slots`` (two receive slots in a row, then a capture and a pass), ``resets`` (obs reset during a receive
       slot).
   * - R3
     - A clk_obs reset alone left the core's request high, and the obs side restarted the capture on it far out
       of line.
     - high
     - After its own reset each receiving side ignores a request that is already high until it has seen it low.
       The core abandons a capture with no acknowledge within a bound and retries. The ring crossing follows the
       same rule after a core reset.
     - ``resets`` (obs reset in mid-capture, core reset during a ring access). Unit tests ``capture`` and
       ``controller``.
   * - R4
     - The controller's ungated branch was not balanced against the gated regions, which put its leaves 107 to
       140 ps early against 80 ps of skew.
     - high
     - A fifth trunk leg of matched delay (an ICG with a register-held enable) clocks the controller and the
       slot-strobe port registers. The trees below all five legs are balanced.
     - Own clock script on the routed design: controller leaf pins 261.3 to 282.8 ps at SS, domain skew
       50.3 ps (Clock trunk, Measured arrivals).
   * - R5
     - The interpolator and modulator strip drawn level with the keep-out would start at 70 to 76% density.
     - high
     - The mod region is at least 50 um tall and rises above the keep-out.
     - Floorplan run: per-region density at placement and the layout picture.
   * - R6
     - At three lanes each shadow table needs its port every cycle, but the predistorter's fixed slot left three
       in four.
     - medium
     - Only the active copy reserves the predistorter's slot. The shadow gives every slot to the pass.
     - ``workload`` figure ``adapt_cycles`` at the chosen lane count; unit test ``adaptation`` at one, two and
       three lanes.
   * - R7
     - A ring access to a table or capture in a receive slot waited behind a closed gate, so the node's one
       outstanding request was held for the slot.
     - medium
     - Such an access, and a ring access to a shadow table during a refresh or a pass, answers busy at once. The
       time-out remains for a core in reset.
     - ``ring`` (accesses in receive slots and during a pass).
   * - R8
     - The guard delayed ``bb_ready`` at the start of a transmit slot but not at its end, so samples were
       stranded in the deframer at every receive strobe.
     - medium
     - ``bb_ready`` is high over the transmit slot shifted by the guard, so each slot accepts exactly its length
       in samples.
     - ``slots`` (accepted samples per slot over several slots).
   * - R9
     - Four reference macros side by side did not fit the capture column.
     - medium
     - The capture region is about 70 um wide, with the feedback macros in a row and the reference macros as two
       facing pairs below.
     - Floorplan run: macro placement legal, floorplan check, layout picture.
   * - R10
     - Ordinary tree synthesis puts the 14 SRAM clock pins on a macro tree about 150 ps before their flops.
     - medium
     - SRAM clock pins are taken off before tree synthesis and joined to their region's register tree after.
     - Own clock script on the routed design: SRAM clock pins counted among the 11,757 pins within the
       domain's 50.3 ps skew at SS (Clock trunk, Measured arrivals).
   * - R11
     - The pass at samples 0 to 2 and 1,023 read samples outside the capture.
     - low
     - The pass runs over samples 3 to 1,022, which also keeps every lag of the search inside the capture.
     - Unit test ``adaptation`` against the model with extreme edge samples; ``workload``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The controller leg's enable was a register held at 1 behind its own gate. Powered up at 0, or left at 0
       by scan, it closes the leg for good, and the synchronous reset cannot reach it.
     - high
     - The enable is a kept, non-scan flop that ``rst_core_n`` sets asynchronously.
     - ``resets`` (core reset from a random start state), the four-state reset simulation (``make reset-x``)
       and sign-off's gate-level runs from random and all-ones starts.
   * - S2
     - A feedback capture abandoned at the end of a slot resumed in the next slot and answered the next request
       with a buffer that was mostly old.
     - high
     - A low request cancels the obs-side capture and clears its counters. The core raises a new request only
       after it has seen the synchronised idle status from the obs side with the obs gate open.
     - Unit test ``capture`` (cancel and re-request); ``slots``.
   * - S3
     - The lag search took the largest raw correlation, so a rising envelope selected +1 and a falling one -1
       on perfectly aligned data.
     - high
     - The search compares normalised correlations, C(l) squared over the feedback energy at that lag, by cross
       multiplication.
     - Unit test ``adaptation`` (rising and falling envelopes).
   * - S4
     - Pulses between the ungated controller and the gated regions were lost when the gates closed and repeated
       when one was frozen high.
     - high
     - Every command and completion between the controller and a gated region is a level request and
       acknowledge, each held until answered and acted on once.
     - Unit test ``controller`` (gate closure in every cycle of an exchange); ``slots``.

Findings from the first implementation
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S5
     - The block-parallel modulator (32 kept and 8 overlap samples) gives 19.3 dB of in-band SQNR for a
       full-scale tone, against 46.7 dB for one serial loop. Each block starts from a state unrelated to the
       end of the block before it, and with the noise zeros exactly at fs/4 the loop never forgets it.
     - high
     - None yet. Longer overlap does not help and each doubling of the block gives about 3 dB, so a fix
       changes the architecture (block length, loop or a state hand-over between sub-modulators) and needs
       its own review.
     - ``python3 model/sqnr.py``; open.
   * - S6
     - The first synthesis counts 79,162 cells at one lane against the planned 48,000. A complex multiplier
       maps to about 8,000 cells, and the plan counted 5,500 for a whole lane.
     - medium
     - ``ADAPT_LANES`` is 1, the count nearest the plan, within the ceiling of 96,000. A three-product
       complex multiplier and a dedicated squarer in the energy unit would save cells without a change of
       function.
     - Synthesis report; open.
   * - S7
     - Clearing ``adapt_enable`` after a capture has completed leaves it waiting for its pass. Setting the bit
       again runs the pass on that capture, which may have been taken with other tables or in bypass.
     - low
     - Fixed after RTL freeze in ``dpd_adapt_control``, for this finding. A clear discards the capture, a pass
       not yet started and an update waiting for its swap. A pass in progress runs to its end without a swap.
       A new cycle waits until the capture and refresh of the old one have closed.
     - Unit test ``controller``: adapt_enable cleared and set again in every state of the cycle (434 cases),
       no pass on a capture from before a clear, no swap of a pass from before it, and the sequence traced
       against the model. ``resetsweep``.
   * - S8
     - The ring node holds one immediate busy or error response. A second request that needs one while it
       waits behind forwarded traffic gets no response, and the ring master waits for its own time-out.
     - low
     - Fixed after RTL freeze in ``dpd_ring_output``, for this finding. Busy and error responses queue four
       deep and leave in request order. With at most four requests to the node waiting, every request is
       answered once.
     - Unit test ``ring``: busy trains behind forwarded traffic, a read response meeting waiting busy
       responses, a core reset while they wait. ``ring``: back-to-back requests in a receive slot and in a
       pass, and a full queue whose fifth busy response is dropped.

Release 1.2 review
------------------

The Release 1.2 section of the plan was reviewed before its changes were built, against the requirements and the
rest of the plan, with concrete cases worked through: the multipliers at the extreme operands, the local gates
against the regional gates at SS and FF, scan shift through local gates, hold on the re-stitched chains and the
power method. The rows below are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The local gates had no place in the tree. Built as ordinary sinks of the regional tree, a gate's clock
       pin lands at leaf arrival (about 278 ps at SS in adp), and its 192-flop bank one gate and one leaf level
       later, at about 370 ps: over the 350 ps insertion limit and about 130 ps of skew against the earliest
       adp pin.
     - high
     - The gate clock pins leave the regional nets before tree building, like the SRAM pins. Each bank's
       subtree is built first, and each gate's clock pin is joined at the point of the regional tree whose
       arrival is the target less the gate and subtree delay. No regional root is padded towards a local tree.
     - Clock report with every local gate listed (clock-pin arrival, earliest and latest flop at SS and FF),
       failing over 350 ps or 80 ps. On the routed 1.2 database of 3ea6275's flow: clk_core insertion
       307.4 ps at SS and 204.7 ps at FF, skew 64.7 ps and 48.4 ps, over every flop and macro pin, the 50
       local gates' banks included (runs: Build of release 1.2 at 6848fe3).
   * - T2
     - The depth-first chain order rises at every subtree boundary (17.8 to 29.4 ps at the leg boundaries at FF
       in 1.1), runs earliest to latest inside a leaf, and judges links by early arrivals alone, while hold
       compares the launch clock at 0.95 with the capture clock at 1.05.
     - medium
     - Links are judged by their derated hold margin (launch early less capture late, with the hold time and
       the 8 ps uncertainty). A leaf is entered at its latest flop and left at its earliest. Links that still
       rise are padded by hold repair after routing at both corners.
     - A per-link hold report on the clock-stage database before repair, ``make hold-buffers`` by class on the
       final database, sign-off hold in both modes at SS and FF. The chains are ordered by leaf and by
       early arrivals only; the derated-margin order and the per-link report were not built. On the routed
       database of 6848fe3's flow 430 hold buffers serve scan inputs, 419 of them on links inside one
       leaf, which read between 12 and 15 ps on the clock stage's estimates. Entering each leaf at its
       latest flop gave 432; repairing with 12 ps of margin in place of 15 gave 35, with sign-off hold
       +8.7 ps in the shift mode at FF (runs: Build of release 1.2 at 6848fe3). Open for the derated
       order.
   * - T3
     - The hold-buffer target does not add up: 1.1's classes other than scan inputs hold 929 + 325 + 500 =
       1,754 buffers, against the 1,100 that 1,500 less 400 leaves, and the SRAM inputs had no mechanism.
     - medium
     - The macro clock pins are examined for their arrival against the launching flops, and moved earlier
       within the skew limit where that removes padding. The 0.90 and 1.10 macro derates stay. If the target is
       missed after three attempts it stays pending with its best figure.
     - ``make hold-buffers`` by class, the clock report with the macro pins, sign-off setup on the macro paths.
       The macro clock feeds now leave the leaf's parent, so the macros are no longer clocked late; 446 buffers
       stay on SRAM inputs against 929, since covering the model's 50 ps hold would need the macro clocks 25 to
       35 ps ahead of their flops, about 85 ps of skew (runs: Scan order by clock leaf and hold repair with delay
       cells). All classes come to 617 against the 1,500 target, 362 on SRAM inputs, with 3ea6275's flow
       (runs: Build of release 1.2 at 6848fe3).
   * - T4
     - The power target may not compare with the 1.1 figure: two figures of 1.1 are quoted (31.20 and 31.21
       mW), macro leakage could be counted as standard-cell leakage, zero-delay activity leaves out glitches,
       and the gate estimate alone reaches only 28.37 mW.
     - medium
     - 31.20 mW is 1.0's figure and 31.21 mW 1.1's. Both come from the same script, and ``make breakdown``
       matches it on both databases. Standard-cell power is every non-macro cell's internal, switching and
       leakage power, with macro leakage in the macro row. Glitches are left out in both releases alike. The
       rest of the saving is to come from the multipliers and the hold buffers, and the figure is measured, not
       estimated.
     - ``make rxslot-power`` and ``make breakdown`` on the 1.2 database (runs: Baseline of release 1.1 for
       1.1): 26.77 mW at full load on the routed 1.2 database, against 31.21 mW (runs: Build of release 1.2 at
       6848fe3).
   * - T5
     - No test showed that the function is unchanged after the gating. An enable that misses one load condition
       only shows where that condition is exercised (the ring response decisions, the LOOP_DELAY write, the lag
       accumulators' start).
     - medium
     - Lockstep simulation: the 1.1 RTL and the 1.2 RTL run side by side under every run of the testbench, and
       every output is compared in every cycle.
     - ``make lockstep`` (``scripts/lockstep.sh``, in ``make signoff``): every run of the testbench, the 1.2 RTL
       beside the RTL of f031ea6, all five output ports compared after every edge of the three clocks; 9 of 9
       runs match. It fails on a changed ring output (``make test-lockstep``).
   * - T6
     - The four-state reset simulation cannot show a gated bank whose enable lacks its reset term, because the
       unknown gated clock acts as an edge before the reset.
     - low
     - A two-state test starts the controller from random register contents, sets the settings and counts,
       applies a minimum-length core reset in a receive slot and in a transmit slot, and reads every register.
     - Unit test ``controller_reset``: six random starting states, minimum-length resets in receive and
       transmit slots, 1,764 checks. It fails with the reset term taken out of the pass-result gate
       (``make test-controller-reset``), as it does for the swap and abandon counts.
   * - T7
     - ``ser_invert`` behind a settings gate widens the reset window: a reset that asserts between the gate's
       clock pin and the flops' edge is missed at edge 1, so ``ser_data`` would show the old polarity after
       edge 2, where Interface gives 0x55.
     - low
     - The settings bank (CTRL, LOOP_DELAY, 23 bits, 0.029 mW estimated) is not gated.
     - Interface, Resets; the register file is unchanged from 1.1.
   * - T8
     - The gating check's hold margin at FF was given as about 100 ps. The difference between a gate's clock
       pin and its flops scales with insertion, so it is about 68 ps at FF.
     - low
     - The figure is corrected in the plan.
     - Gate report with the local gates at SS and FF: on the routed 1.2 database the local gates' worst hold
       at FF is 61.2 ps and their worst setup at SS 67.5 ps (runs: Build of release 1.2 at 6848fe3).
   * - T9
     - The multiplier widths were not specified. With 18-bit partial products negated in place, every operand
       at −32768 gives p_q = −2\ :sup:`31`. A 16-bit low part that drops its carry fails on random operands.
     - low
     - The unit section gives the widths: Booth rows of 18 bits with the sign bit inverted and a constant bias,
       a 17-bit high part and a 20-bit low part, stage 3 modulo 2\ :sup:`33`.
     - Unit test ``multiplier``: 13 extreme values in every combination, every value of each operand, 200,000
       random sets; it fails on a changed bias, a dropped Booth term and a dropped sign row.
   * - T10
     - The squarer's output reaches exactly 2\ :sup:`31` at (−32768, −32768). Read as signed 33 bits it would
       turn the error energy negative.
     - low
     - The output is unsigned and zero-extended (``dpd_energy_unit``).
     - Unit test ``multiplier`` (square sum at −32768, −32768); unit test ``adaptation``.
   * - T11
     - The specification contradicted itself: the tables and adaptation unit sections and the plan's size
       section still described the four-product multiplier, and the left-out banks claimed changes to units
       that the section did not specify.
     - low
     - The unit sections describe the three-product form and the squarer; the size section and the left-out
       banks are corrected.
     - Reading.
   * - T12
     - The requirements say that gate enables come from the central controller as one-cycle registered paths
       and that ordinary tree synthesis runs below the taps. The local gates take enables through up to four
       levels of logic from local registers and need their own tree handling.
     - low
     - The rule of registered enables from the controller is read as the rule of the regional gates, which keep
       it. The local gates are clock gating below the taps, and the tree below each tap, local gates included,
       is built and balanced by the clock stage.
     - Gate report: regional gates fail on any logic behind ENA, local gates are listed with their gating
       checks.
   * - T13
     - The clock slew limit was stated for ``clk_ring`` only, while it applies to every clock-tree pin at each
       corner and mode, the 51 gates and their subtrees included.
     - low
     - One limit of 60 ps for every clock pin, as sign-off checks at TT, and the flow's own 45 ps leaf target
       at SS on the placement estimate.
     - Sign-off clock slew; clock report. On the routed 1.2 database the register clock pins read 47.3 ps at
       TT (sign-off) and 52.9 ps at SS. The widest clock-tree pin reads 85.3 ps at SS and 75.1 ps at FF,
       over the 60 ps asked of every clock pin (runs: Build of release 1.2 at 6848fe3). Open for the tree's
       inner pins.
   * - T14
     - The chain order changes chain lengths, polarity and contents, and the CI check sees the chains only at
       placement. Small figures were off: 6,012 against 6,010 hold buffers, and about 0.5 mW for the left-out
       banks where the lag multipliers alone come to 0.48 mW.
     - low
     - The scan shift simulation runs on the final netlist in ``make signoff`` as before. The 6,010 buffers are
       those named ``hold<N>``; with the two ``hold_eco_*`` cells of 1.0's timing ECO they are 6,012. The left-
       out banks are restated.
     - ``make scan-shift`` on the final netlist; Integration, Scan.

Smaller points
--------------

The plan states these, and the specification carries them. The slot-strobe registers are ungated. A capture is
never armed while an update waits for its swap. The shadow update saturates. ``bb_ready`` falls at once on
``rst_core_n``. The drain freezes the modulator loops and does not clear them. A transmit strobe during the drain
cancels it. A capture request waits for the obs gate to open. The ring node resynchronises to a packet gap after
its reset.

Left to the specification by the review and settled there: the mixer's negation of the most negative value
(outputs saturate at plus and minus 2,047, so negation never wraps), the feedback gain (the observation link
delivers samples at the reference scale, and the block applies no gain before indexing), the whole-sample
resolution of the lag search, and the feedback macros' write masks (driven all ones).
