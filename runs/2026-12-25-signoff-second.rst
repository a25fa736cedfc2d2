Second routed design and sign-off run
=====================================

Commit: 22d7e5f, built from synthesis by ``make finish`` in 53 minutes (the synthesised netlist was
unchanged and reused), then ``signoff run signoff/dpd_tx.toml -j 8`` and the project's own checks.

The fixes of the first run (runs: First routed design and whole sign-off run) all took effect.
Placement inserted 90 input and 34 output port buffers. The shift-mode hold session found -32.4 ps
on placement estimates and left +14.9 ps. Global routing needed one round of sizing (-21.2 ps to
+10.0 ps), detailed routing ended with no violation, and the extracted design had +22.9 ps setup and
+3.1 ps hold in the functional mode, so the ECO stage of that commit had nothing to do.

::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        hold/shift/SS: -0.002726 ns, scan_in[1] to u_modulator.g_unit[8]...slot[12][13]/SI
                      hold/shift/FF: -0.004211 ns, 2 of 24926 endpoints miss
   PASS  ir           2 of 2 items passed
   FAIL  clocks       slew/func/TT: 66.063 ps (at most 60), rc_wdata[4]/CLK; 12 of 12051 pins over
   ERROR record       runs/signoff.csv has no row for dpd_tx
   SIGNOFF FAIL dpd_tx (not signed off): 26 passed; failed: slack, clocks, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup WNS, func, SS (ps)
     - +21.5
     - +22.9
   * - hold WNS, shift, FF (ps)
     - -21.3
     - -4.2
   * - pins over the clock slew limit at TT
     - 83 (71.9 ps)
     - 12 (66.1 ps)
   * - static drop, VDD (worst point)
     - 10.3% (keep-out rail)
     - 1.52% (under a feedback capture macro)
   * - cell area (um²)
     - 12,107
     - 12,061
   * - wire length (um)
     - 392,510
     - 394,730
   * - power, workload at SS (mW)
     - 105.1
     - 105.3

Own checks on this database: the clock report met every target (clk_core insertion 294.0 ps and
skew 54.1 ps at SS, clk_obs 142.7 ps and 75.3 ps, gate outputs within 6.1 ps), the scan shift
passed all 16 chains (12,034 flops, 839 on each of chains 0 to 12), and the area report gave 48.94%
utilisation without the keep-out and 9.30% SLVT cells.

The two remaining misses are small and local, so they went to a scripted ECO on the routed database
rather than another run from the tree:

- Shift hold. The shift-mode repair left +14.9 ps on placement estimates, and the routed path from
  ``scan_in[1]`` through its port buffer to the first flop came out about 20 ps slower.
  ``flow/eco_shift.tcl`` repairs hold under the
  shift constraints with the routing stage's SPEF and lists the cells that it changes.
- Clock slew. The 12 pins hang on two leaf buffers of ``clk_ring`` (BUFx8). On this design 60 ps at
  TT corresponded to 69 to 71 ps at SS. ``flow/eco.tcl`` gives each leaf whose pins exceed 62 ps at
  SS the next larger buffer, then routes the nets of every changed cell again.
