Final sign-off run
==================

Commit: c6c8cdc. ``make finish`` reused the routed database of the second run (runs: Second routed
design and sign-off run), since the stages up to routing are unchanged since 22d7e5f, and ran the
ECO stages and the finish, then ``signoff run signoff/dpd_tx.toml -j 8 --record``, which
wrote ``runs/signoff.csv``, and the project's own checks.

The ECO took two attempts. Sizing the two slow ``clk_ring`` leaves from BUFx8 to BUFx12f left 7
clock pins at 63.0 ps at TT, because those leaves drive 30 sinks across 72 and 80 um. The stage now
splits every leaf whose clock pins exceed 58 ps at SS: a second buffer takes the far half of the
sinks and both take the next size. Six leaves were split (two of ``clk_ring``, one each of
``clk_cap`` and ``clk_ctl``, two of ``clk_adp``). The first split made the new nets before the
incremental global route and as clock nets, and they were left without wires. The project's clock
report stopped on them (no parasitics on a clock driver), the stage now makes them inside the
incremental window, and it fails if any net is left without wires. Four cells mended shift-mode
hold. The ECO routed 176 nets again in 15 minutes with no violation left.

::

   eco: clock leaf clkbuf_leaf_1_clk_ring split, 15 of 30 sinks to clkbuf_leaf_1_clk_ring_split, both BUFx12f_ASAP7_75t_SL
   eco: 176 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF PASS dpd_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - final
   * - setup WNS, func, SS (ps)
     - +22.9
     - +23.0
   * - hold WNS, func, FF (ps)
     - +3.1
     - +5.4
   * - hold WNS, shift, SS and FF (ps)
     - -2.7, -4.2
     - +8.9, +5.4
   * - worst clock-pin slew at TT (ps)
     - 66.1
     - 54.5
   * - clock latency (mean, SS) and skew (ps)
     - 239.6, 60.0
     - 239.7, 60.0
   * - static drop (worst rail)
     - 1.52%
     - 1.52%
   * - placed cells, cell area
     - 86,651, 12,061 um²
     - 86,698, 12,066 um²
   * - wire length (um)
     - 394,730
     - 394,877
   * - router violations, DRC
     - 0, 0
     - 0, 0 (66,852 markers in rules that stock blocks break too)
   * - power, workload at SS (mW)
     - 105.3
     - 105.3, of which macros 72.7

The project's own checks on this database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report``
     - every target met; gate outputs within 6.1 ps (SS) and 11.6 ps (FF), clk_core insertion 294.1
       and 197.8 ps, skew 58.5 and 41.1 ps, clk_obs 142.8 ps and 75.3 ps at SS
   * - ``make scan-shift``
     - 16 of 16 chains pass, 12,034 flops
   * - ``make rxslot-power``
     - 2.18 mW in the receive slot against 31.09 mW at full load, 7.02% (limit 15%), SS with the
       final SPEF; no edge at the four regional gate outputs in the slot
   * - ``make area-report``
     - 48.97% utilisation without the keep-out, 9.30% SLVT cells (8,505 of 91,474, taps included)
   * - ``make reset-x``
     - no control output unknown after a full reset or after each reset alone (RTL)
   * - ``make views``
     - GDS, LEF, both netlists, SPEF, both SDC files and six Liberty models written

Each own check's failing case also ran on this database and failed as it must: ``make test-clock``
(5 targets missed with a moved tap), ``make test-scan`` (12 of 16 chains pass with four broken),
``make test-rxslot-power`` (100% with the full-load window), ``make test-area`` (40% SLVT) and
``make test-reset-x``.

What went unchecked
-------------------

- The SRAM views are typical-only, so figures at the macro pins, the macro power and the drop
  rest on them and are estimates.
- The final netlist was not simulated with delays. Sign-off's gate-level runs are zero-delay, and
  the receive-slot power leaves out glitches.
- ``make signoff`` as one command was not run from a clean checkout. Its steps ran one by one on
  this build: ``make finish``, the sign-off run and each own check with its failing case.
