Build of release 1.2 at 6848fe3
===============================

The checkout's build after the synthesis change (runs: Register merges and the RTL comparison) and
the last setup repair in the finish stage: ``make finish`` at 8fcd0fe from synthesis on (70
minutes), ``make finish`` again at 6848fe3 (the finish stage alone), ``make views``, ``make
views-commit``, then ``signoff run signoff/dpd_tx.toml -j 8 --record`` with the own checks of
``scripts/signoff.sh`` run beside it by hand. The crossing list names ``fb_req`` from 7b3cc42 on.
Commit 2690e5e carries its views and ``runs/signoff.csv``.

First sign-off of the 8fcd0fe database
--------------------------------------

::

   FAIL  crossings    6 of 8 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: fb_req (clk_core) to
           u_capture.u_fb_capture.u_sync_request.stage1 (clk_obs).
           fail synchroniser/cap_req: cap_req: matches no crossing that an earlier entry has not taken
   PASS  rtl          7 of 7 items passed, 1205 s
           note: not a full proof: 132 of 36301 compare points rest on 20000 random cycles
   FAIL  goals        6 of 7 items passed
           fail setup_slack_func_SS_ns: 0.018649 (at least 0.027964)
   SIGNOFF FAIL dpd_tx (not signed off): 26 passed; failed: crossings, rebuilt, goals

- ``crossings``: the synchroniser's source register had been named ``cap_req``, the register that
  synthesis kept for the two of equal next state. With the registers kept apart the source is
  ``fb_req``, and the list names it (``signoff run --only crossings``: 8 of 8).
- ``goals``: the ECO stage's repair_timing stopped at +32.6 ps by its own count, and the extraction
  of its routed result read +18.4 ps (``reports/5_3_eco_after.txt``), sign-off +18.6 ps: ``bb_valid``
  through the hold buffer ``hold8098`` (HB4xp67, 103.5 ps at SS) and a BUFx24 to 64 flops of
  ``u_ingress.entry_0``. The finish stage now reads that extraction and swaps the cells of the worst
  path to their SLVT flavour while the worst hold at FF keeps 8 ps. One swap served
  (``reports/6_setup_swaps.txt``)::

     before: worst setup 18.4 ps, worst hold 10.3 ps
     hold8098 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_SL: setup 32.6 ps
     after 1 swaps: worst setup 32.6 ps, worst hold 10.3 ps

Sign-off of the 6848fe3 database
--------------------------------

::

   PASS  rebuilt      9 of 9 items passed
   PASS  crossings    8 of 8 items passed
   PASS  rtl          7 of 7 items passed, 1264 s
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS dpd_tx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed, with its failing case: view check (1,320 arcs at SS, TT and FF, tolerance
2 ps), clock report, scan shift, reset simulation, receive-slot power, area report, exception and
gate reports, hold buffers, power breakdown and lockstep.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2 (aacfc97)
     - 1.2 (6848fe3)
     - target
   * - cells after synthesis
     - 76,228
     - 63,981
     - 64,545
     - 72,000
   * - placed cells
     - 86,513
     - 66,734
     - 67,636
     - 79,000
   * - standard-cell area
     - 12,067 um²
     - 10,183 um²
     - 10,302 um²
     - 11,200 um²
   * - hold buffers, all classes (scan, SRAM, other, several)
     - 6,010 (4,256, 929, 325, 500)
     - 1,036 (349, 446, 158, 83)
     - 1,120 (430, 414, 191, 85)
     - 1,500 (400 scan)
   * - standard-cell power, full load, SS
     - 31.21 mW
     - 26.55 mW
     - 26.81 mW
     - 28.1 mW
   * - receive-slot power
     - 7.06%
     - 7.23%
     - 7.04% (1.89 mW)
     - 15%
   * - setup at SS, func and shift
     - +28.0, +155.4 ps
     - +30.6, +94.5 ps
     - +32.6, +98.2 ps
     - +28.0
   * - hold at FF, func and shift
     - +10.5, +7.9 ps
     - +10.4, +10.0 ps
     - +10.3, +10.3 ps
     - 6 beyond the uncertainty
   * - clock-pin slew at TT (sign-off)
     - 44.8 ps
     - 42.1 ps
     - 51.1 ps
     - 60 ps
   * - clk_core insertion, SS and FF
     - 290.5, 196.6 ps
     - 314.0, 208.3 ps
     - 306.4, 203.5 ps
     - 350 ps
   * - clk_core skew, SS and FF
     - 50.4, 37.8 ps
     - 74.5, 51.6 ps
     - 65.1, 48.0 ps
     - 80 ps
   * - regional gate outputs, spread SS and FF (with the controller leg)
     - 4.5, 8.8 ps
     - 7.5 (9.9), 9.4 (12.0) ps
     - 8.6 (16.2), 12.5 (14.5) ps
     - 25 ps
   * - clk_obs insertion and skew, SS
     - 138.1, 25.0 ps
     - 136.3, 11.6 ps
     - 142.4, 18.7 ps
     - 350, 80 ps
   * - widest clock slew at SS and FF, any clock pin (own report)
     - not reported
     - 81.9 ps SS
     - 83.2 ps SS, 72.4 ps FF
     - none set
   * - local gates: worst enable setup at SS, hold at FF
     - none
     - 61.1, 72.0 ps
     - 68.1, 62.0 ps
     - met
   * - SLVT share (without taps)
     - 9.68%
     - 9.18%
     - 8.51% (9.11%)
     - 35%
   * - IR drop
     - 1.52%
     - 1.51%
     - 1.51%
     - 3%
   * - power, workload at SS (sign-off)
     - 105.4 mW
     - 100.4 mW
     - 100.8 mW
     - none set
   * - coverage, lines and branches
     - 99.4%, 98.6%
     - 99.4%, 98.3%
     - 99.4%, 98.3%
     - 90%
   * - mutants, all and control
     - 100%, 100%
     - 96.7%, 95.0%
     - 96.7%, 95.0%
     - 85%, 70%
   * - scan chains
     - 16 of 16, 12,062 flops
     - 16 of 16, 11,587 flops
     - 16 of 16, 11,699 flops
     - 16 of 16

.. list-table:: Standard-cell power at full load, SS, workload activity (``make breakdown``)
   :header-rows: 1

   * - group
     - 1.1
     - 1.2 (6848fe3)
   * - clock network
     - 6.49 mW
     - 5.96 mW
   * - registers
     - 16.55 mW
     - 13.83 mW
   * - combinational logic
     - 6.98 mW
     - 6.01 mW
   * - leakage
     - 1.19 mW
     - 1.02 mW
   * - standard cells
     - 31.21 mW
     - 26.81 mW

The modulator takes 12.48 mW (46.5%), the interpolator 4.77 mW, the adaptation 4.35 mW and the
predistorter 2.75 mW.

Hold buffers on scan inputs
---------------------------

430 hold buffers serve scan inputs, over the target of 400 (349 at aacfc97). A count of the
buffered links (a script read by hand over both databases, not kept): 419 buffered links join two
flops of one clock leaf and 17 join two leaves, against 336 and 21 at aacfc97; 441 of the 444
buffers are HB4xp67. The clock stage and the shift-mode stage repair hold with 15 ps of margin on
placement estimates, where a link inside one leaf (clock to QN, SI's hold time at FF and the
uncertainty, with no skew to help) often reads under 15 ps; the 112 registers that synthesis now
keeps apart, and the placement that follows from them, moved about 80 such links over that line.
Two attempts were run from this build's placement (``3_place.odb``) through the clock stage and
the shift-mode hold stage, each in a worktree with its own build folder, and counted by ``make
hold-buffers`` on ``4_cts.odb`` (the checkout's build has 427 on scan inputs there, of its final
430):

.. list-table:: Hold buffers after the clock stage and the shift-mode stage
   :header-rows: 1

   * - attempt
     - change
     - scan inputs
     - SRAM inputs
     - other, several
     - all
     - buffers on links in one leaf, across leaves
   * - this build
     - none
     - 427
     - 414
     - 178, 83
     - 1,102
     - 419, 17
   * - leaf order (review finding T2)
     - each leaf entered at its latest flop and left at its earliest
     - 432
     - 412
     - 185, 77
     - 1,106
     - 405, 36
   * - repair margin
     - hold repaired with 12 ps of margin in both stages, in place of 15
     - 29
     - 358
     - 126, 67
     - 580
     - 24, 3

The order inside a leaf does not decide it: the links read alike either way. The repair margin does,
since most links inside a leaf read between 12 and 15 ps on the clock stage's estimates. The margin attempt was then taken to the end: route, both ECO stages, finish, ``make views``,
``make views-commit``, ``signoff run --record`` (``-j 4``, at low priority beside the release run)
and every own check, in the worktree of 3ea6275's flow with its own build folder. The routed links
kept the ECO stages' 8 ps at FF with 12 more buffers (11 in the shift-mode stage, one in the
functional one), and the finish stage swapped nothing::

   routed: worst setup 26.2 ps, worst hold 8.2 ps
   before: worst setup 30.4 ps, worst hold 8.7 ps
   after 0 swaps: worst setup 30.4 ps, worst hold 8.7 ps
   SIGNOFF PASS dpd_tx: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` was not applicable because the worktree lies outside the workspace. Its figures, against
this build's:

.. list-table:: The 3ea6275 flow (hold margin 12 ps) against 6848fe3's (15 ps)
   :header-rows: 1

   * - figure
     - 6848fe3
     - 3ea6275
   * - hold buffers, all classes (scan, SRAM, other, several)
     - 1,120 (430, 414, 191, 85)
     - 617 (35, 362, 148, 72)
   * - placed cells, standard-cell area
     - 67,636, 10,302 um²
     - 67,135, 10,251 um²
   * - setup at SS, func and shift
     - +32.6, +98.2 ps
     - +30.4, +102.7 ps
   * - hold at FF, func and shift
     - +10.3, +10.3 ps
     - +8.7, +8.7 ps (``u_capture.g_fb_ram[2].u_ram.read_enable`` to the RAM's ``ren_in``)
   * - clock-pin slew at TT (sign-off)
     - 51.1 ps
     - 47.3 ps
   * - clk_core insertion and skew, SS
     - 306.4, 65.1 ps
     - 307.4, 64.7 ps
   * - clk_core insertion and skew, FF
     - 203.5, 48.0 ps
     - 204.7, 48.4 ps
   * - regional gate outputs, SS and FF (with the controller leg)
     - 8.6 (16.2), 12.5 (14.5) ps
     - 8.8 (16.2), 9.4 (11.3) ps
   * - clk_obs insertion and skew, SS
     - 142.4, 18.7 ps
     - 142.3, 18.1 ps
   * - widest clock slew, SS and FF (own report)
     - 83.2, 72.4 ps
     - 85.3, 75.1 ps
   * - local gates: worst enable setup at SS, hold at FF
     - 68.1, 62.0 ps
     - 67.5, 61.2 ps
   * - standard-cell power at full load, receive slot
     - 26.81 mW, 7.04%
     - 26.77 mW, 7.05%
   * - SLVT share (without taps)
     - 8.51% (9.11%)
     - 8.55% (9.16%)
   * - power and IR drop (sign-off)
     - 100.8 mW, 1.51%
     - 100.8 mW, 1.51%

The committed views and ``runs/signoff.csv`` are this build's from 7ddcc18 on. Nothing of it was
run in a fresh clone.

Not met or not run
------------------

- Hold buffers on scan inputs: 430 against 400 with this build's flow; 35 with 3ea6275's.
- Inner clock-tree pins reach 83.2 ps at SS and 72.4 ps at FF, over the 60 ps that review finding T13
  asks of every clock pin. Sign-off holds the register clock pins (51.1 ps at TT).
- Two mutants survive, as at aacfc97.
