First routed design and whole sign-off run
==========================================

Commit: the flow of 7c99c68 on the placement of 52c4822, with the final report of
``flow/finish.tcl`` reading the SPEF back for each corner (committed in 22d7e5f). Commands:
``make finish`` (tree, global and detailed route, extraction, ECO stage, fill, GDS), then
``signoff run signoff/dpd_tx.toml -j 8`` and ``make clock-report``.

The tree stage repaired setup with a 35 ps margin, which left +5.9 ps after the 5,806 hold
buffers on placement estimates. Global routing took that to -33.5 ps, and three rounds of sizing
on the global routes brought it to +5.3 ps setup and +10.2 ps hold. Detailed routing on 8 threads
ended with no violation after 22 minutes. On the extracted design setup was +25.7 ps and hold
+4.1 ps, so the ECO stage had nothing to repair.

::

   [INFO DRT-0199]   Number of violations = 0.
   routed: worst setup 25.7 ps, worst hold 4.1 ps

Sign-off reached its verdict on the routed GDS: 23 checks passed, six failed.

::

   FAIL  electrical   slew/SS: 2 pins over, 0.3607 ns (at most 0.32) at the last flop of chain 12
                      port_buffers: 30 ports meet logic with no buffer or pad between
   FAIL  slack        hold/shift/SS: -0.029027 ns, scan_in[1] to its first flop; 9 endpoints
   FAIL  ir           drop/VDD: 10.318 % (at most 3), 65 mV at (223.668, 43.47)
   FAIL  clocks       slew/func/TT: 71.911 ps (at most 60); 83 of 12051 pins over
   FAIL  crossings    112 crossings with no [[crossing]] entry
   ERROR record       runs/signoff.csv has no row for dpd_tx
   SIGNOFF FAIL dpd_tx (not signed off): 23 passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, SS (ps)
     - +21.5
   * - hold WNS, func, FF (ps)
     - +2.4
   * - hold WNS, shift, SS (ps)
     - -29.0
   * - clock latency, clk_core mean at SS (ps)
     - 239.5
   * - clock skew (ps)
     - 62.4
   * - router violations, DRC
     - 0, 0 (37,293 markers in 17 rules that stock blocks break too)
   * - placed cells, cell area
     - 86,562, 12,107 um²
   * - wire length
     - 392,510 um
   * - power (workload, SS)
     - 105.1 mW, of which macros 72.7 mW
   * - static drop, VDD
     - 10.3%

Causes and fixes, all in 22d7e5f:

- Port buffers. The flow buffered no port, and the scan ports are created at stitching. The
  placement stage now runs ``buffer_ports`` after stitching, with the scan controls released.
  The slew miss at the last flop of chain 12 came from its direct drive of ``scan_out[12]``.
- Shift hold. The flow repaired hold only under the functional constraints, where ``scan_en``
  holds every SI path off. A second session now repairs hold under the shift constraints.
- Drop. 363 of the 364 pins over 3% sit on the rail along the keep-out's top edge right of
  x = 173.7 um. That rail was drawn on from its left end, since the straps stop at the keep-out,
  and was fed from that end alone. The first row above the keep-out is now cut back like the rows
  beside it. The next worst pin, under the capture macros, dropped 3.09%. The M7 to M9 pitches
  are halved.
- Clock slew. Six leaf buffers (BUFx8) of ``clk_ring``, ``clk_cap``, ``clk_adp`` and ``clk_tbl``
  drove clusters up to 80 um across. The leaf clusters are now limited to 50 um.
- Crossings were listed in ``signoff/dpd_tx.toml`` with their reasons, and the check passed alone
  on this netlist (``--only crossings``).

The project's clock report, on the SPEF read back at each corner:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - spread of the five gate outputs (ps)
     - 6.6
     - 9.4
   * - clk_core insertion (ps)
     - 307.6
     - 205.0
   * - clk_core skew (ps)
     - 65.4
     - 48.2
   * - clk_obs insertion (ps)
     - 141.9
     - 97.6
   * - clk_obs skew (ps)
     - 72.9
     - 53.8

What went wrong along the way
-----------------------------

- The first try of the routing stage stopped at its gate on a hold slack of -0.2 ps after one
  round of repair, and the second on the router's refusal of ``-bottom_routing_layer``. Both were
  fixed in the stage script before this run.
- The clock report first read the routed design without wires: extraction in a session with one
  unnamed corner annotates nothing, and its figures (225.7 ps insertion at SS) were too low. It now
  reads the SPEF back and fails if a clock driver has no parasitics.
- The routing stage's SPEF had 46 nets named like their driving tree buffers, and the SPEF reader
  dropped 45 of them, so the ECO stage's figures miss those wires. The final database renamed them.
- ``make clock-report`` rebuilt the finish stage while sign-off was running, because the finish
  script had changed. The stage is deterministic and its stamp matched afterwards, and no check
  reported an unreadable file, but the overlap is noted.
