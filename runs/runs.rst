Runs
====

One row for each run that decided something. WNS and TNS are setup at SS at the last stage reached
(ideal clocks before the tree, extracted wires after routing), hold is the worst hold slack at that
stage, and area is the standard-cell area. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
   * - first-synthesis
     - after baffc3c
     - synthesis, per unit and flat at two lanes
     - -
     - -
     - -
     - -
     - -
     - 11,307 (cells, flat)
   * - place-two-lanes
     - after baffc3c
     - placement
     - -17.7
     - -63.0
     - 23.2
     - 0.10 (placer)
     - -
     - 17,010
   * - place-one-lane
     - 52c4822
     - placement
     - 0.0
     - 0.0
     - 23.1
     - 0.10 (placer)
     - -
     - 16,391
   * - bench
     - 5604468
     - RTL testbench and mutants under signoff
     - -
     - -
     - -
     - -
     - -
     - -
   * - clock-trunk, cts
     - c9c6da3 and the stage scripts
     - clock tree, repaired at SS and FF
     - 1.0
     - 0.0
     - 8.8 (FF)
     - -
     - -
     - 16,450
   * - route
     - c9c6da3 and the stage scripts
     - global route (repair after it not finished)
     - -34.0
     - -3,020
     - 6.8
     - 0
     - -
     - -
   * - cts-make
     - 140766a on the 52c4822 placement
     - clock tree, repaired at SS and FF
     - 0.0 (+2.2)
     - 0.0
     - 10.9
     - -
     - -
     - 16,902
   * - signoff-first
     - 7c99c68 on the 52c4822 placement
     - GDS and a whole sign-off run (FAIL, 23 passed)
     - +21.5
     - 0.0
     - -29.0 (shift, SS)
     - 0
     - 0
     - 12,107
   * - signoff-second
     - 22d7e5f
     - GDS and a whole sign-off run (FAIL, 26 passed)
     - +22.9
     - 0.0
     - -4.2 (shift, FF)
     - 0
     - 0
     - 12,061
   * - signoff-final
     - c6c8cdc (ECO on the 22d7e5f route)
     - GDS, ECO and a whole sign-off run (PASS, 28 passed)
     - +23.0
     - 0.0
     - +5.4 (FF)
     - 0
     - 0
     - 12,066
   * - closure
     - 2d08797, from RTL
     - GDS, ECO and ``make signoff`` with a whole sign-off run (PASS, 28 passed)
     - +28.0
     - 0.0
     - +7.9 (shift, FF)
     - 0
     - 0
     - 12,064
   * - clean-make-signoff
     - 2d08797 in a fresh clone
     - ``make signoff`` from an empty build folder (PASS, 27 passed; view check failed for want of committed views)
     - +28.0
     - 0.0
     - +7.9 (shift, FF)
     - 0
     - 0
     - 12,064
   * - release-1.0
     - 875fe40 in a fresh clone
     - ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder (PASS, 30 passed, lock, rebuilt and record included)
     - +28.0
     - 0.0
     - +7.9 (shift, FF)
     - 0
     - 0
     - 12,064
   * - shift-power
     - 4d0fce5 on the release database
     - scan-shift power at SS without vectors (15.9 mW, 4.8 mW in the SRAMs)
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco-1.1
     - the commit that adds eco/, on the release-1.0 database
     - ECO 1.1 to GDS, ``signoff run signoff/dpd_tx_eco.toml`` (19 cells added, none moved, 43 nets rerouted)
     - +28.0
     - 0.0
     - +7.9 (shift, FF)
     - 0
     - 0
     - 12,067
   * - ring-full-queue
     - the commit that adds it, bench on RTL
     - ``ring`` run with a full response queue; three planted faults fail it
     - -
     - -
     - -
     - -
     - -
     - -
   * - release-1.1
     - 4662665 in a fresh clone
     - ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder: 1.0 and the ECO (PASS for dpd_tx, 30 passed, and dpd_tx-eco, 31 passed; 32 of 32 steps)
     - +28.0
     - 0.0
     - +7.9 (shift, FF)
     - 0
     - 0
     - 12,067
   * - baseline-1.1
     - the commit that adds ``scripts/power_breakdown.sh``, on the release-1.1 database
     - power by group, unit and class at SS, full load (``make breakdown``): 31.21 mW standard cells, 86,513 placed cells
     - -
     - -
     - -
     - -
     - -
     - 12,067
   * - eco-pin-access
     - the commit that adds it, on the 1.0 inputs of the timing ECO stage
     - timing ECO stage in one session: wires with a joint inside their own pin routed again (54 nets), 0 violations
     - +28.0
     - -
     - +10.5
     - -
     - 0
     - -
   * - multipliers-1.2
     - 0bbd15d, multiplier files alone
     - synthesis per unit and whole: three-product ``dpd_cmul``, squarer, lag multiplier; 76,242 to 67,333 cells
     - +74.4 (synthesis, ideal clocks)
     - 0.0
     - -
     - -
     - -
     - 13,738 (synthesis)
   * - clock-stage-local-gates-first
     - 1fa1208
     - ``make finish``: stopped in shift-mode hold (RSZ-0060 after 3,986 buffers, -473.7 ps at an SI pin behind a local gate with no tree)
     - -0.6 (placement)
     - -
     - -473.7 (shift)
     - -
     - -
     - -
   * - scan-order
     - the commit that adds it, on the f031ea6 placement
     - clock stage and global route: chains by clock leaf, HB delay cells, macro clock feeds, clk_ring repeaters; 6,306 to 1,236 hold buffers (697 on scan inputs)
     - -47.6 (global route)
     - -
     - +8.5
     - -
     - -
     - -
   * - first-routed-1.2 (r12)
     - 0bbd15d RTL, clock stage of be6dc62 with numbered split buffers
     - sign-off: 26 passed; ``rtl`` (widened register arrays) and ``goals`` (setup) failed
     - +21.1
     - 0.0
     - +10.0
     - 0
     - 0
     - 10,159
   * - first-routed-1.2 (r12b)
     - a173380
     - sign-off: 27 passed; ``rtl`` failed as on r12, ``rebuilt`` on the 1.1 views
     - +32.7
     - 0.0
     - +8.8
     - 0
     - 0
     - 10,164
   * - first-routed-1.2 (r13)
     - 1da3b0b
     - global route, stopped: register arrays mapped word by word before generic synthesis
     - -33.7 (global route)
     - -
     - +11.5
     - 0
     - -
     - -
   * - build-1.2
     - aacfc97
     - ``make signoff SIGNOFF_FLAGS=--record`` in the checkout: 27 passed, ``rtl`` failed (232 registers), ``rebuilt`` on 1.1's views; every own check but the reset simulation passed
     - +30.6
     - 0.0
     - +10.0 (shift, FF)
     - 0
     - 0
     - 10,183
   * - register-merges
     - 8fcd0fe (experiments on df6f7fd's RTL)
     - ``signoff run --only rtl`` on synthesised netlists: merged registers fail, unmerged pass
     - -
     - -
     - -
     - -
     - -
     - 64,559 (cells after synthesis)
   * - build-1.2-final
     - 6848fe3 (views and record at 2690e5e)
     - checkout build, ``signoff run --record`` and every own check: SIGNOFF PASS, 29 passed; 430 hold buffers on scan inputs (target 400)
     - +32.6
     - 0.0
     - +10.3 (FF)
     - 0
     - 0
     - 10,302
   * - build-1.2-final (leaf order, T2)
     - 6848fe3 placement, scan order entering each leaf at its latest flop
     - clock stage and shift-mode stage: 432 hold buffers on scan inputs against 427
     - -
     - -
     - +15.0 (clock stage)
     - -
     - -
     - -
   * - build-1.2-final (hold margin)
     - 3ea6275 flow from 6848fe3's placement (views and record at 7ddcc18)
     - sign-off: SIGNOFF PASS, 28 passed (lock not applicable); 617 hold buffers, 35 on scan inputs
     - +30.4
     - 0.0
     - +8.7 (FF)
     - 0
     - 0
     - 10,251
   * - release-run-2690e5e
     - 2690e5e
     - ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone: SIGNOFF PASS, 30 passed; 24 of 24 steps in 155 minutes; byte for byte the checkout's build; 430 hold buffers on scan inputs
     - +32.6
     - 0.0
     - +10.3 (FF)
     - 0
     - 0
     - 10,302
   * - release-1.2
     - a3aa088
     - ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone: SIGNOFF PASS, 30 passed; 24 of 24 steps in 343 minutes; views equal 7ddcc18's; 617 hold buffers, 35 on scan inputs
     - +30.4
     - 0.0
     - +8.7 (FF)
     - 0
     - 0
     - 10,251
