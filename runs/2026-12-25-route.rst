Global route
============

Commit: the flow files of c9c6da3 with these stage scripts before they were committed, on the
placed database of the one-lane run built from c9c6da3, in which ``scan_en`` was not yet buffered.

Command: ``flow/route.tcl`` with ``BUILD`` at a scratch folder holding the database of the clock
tree stage (Clock tree stage), 6 threads on 6 pinned cores.

Global routing ran on M2 to M7 with capacity held back by half on M2, by 40% on M3 and by a fifth
on M4 to M7, and the clocks on M4 to M7. It needed one extra iteration and ended
with no overflow, so the adjustments could be heavier if detailed routing finds M2 crowded. M1
carries only the cells' pins and rails. The requirements allow signal routing on M1 to M7, and the
flow's own setting starts at M2.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              440274        198973           45.19%             0 /  0 /  0
   M3              692944        225980           32.61%             0 /  0 /  0
   M4              706301        159212           22.54%             0 /  0 /  0
   M5              725757         26989            3.72%             0 /  0 /  0
   M6              575459         50514            8.78%             0 /  0 /  0
   M7              581232          1148            0.20%             0 /  0 /  0
   Total          3721967        662816           17.81%             0 /  0 /  0

Timing on the global routes fell back from the 1 ps of setup slack after the tree to -34 ps on
261 endpoints, the worst in the predistorter's complex multiplier. Hold stayed positive at 6.8 ps.

::

   tns max -3020.04
   wns max -34.01
   worst slack min 6.84

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement estimate)
     - global route
   * - setup WNS, SS (ps)
     - 1.0
     - -34.0
   * - setup TNS (ps)
     - 0
     - -3,020
   * - hold WNS, FF (ps)
     - 8.8
     - 6.8
   * - overflow
     - -
     - 0

Repair at global route did not finish. ``repair_timing -setup`` on the global routes ran for an
hour (65 minutes of processor time, so almost all on one thread) without printing a second
progress line, and was stopped there. Detailed routing was therefore not started, and no routed
database exists. The repair after the tree took 20 minutes for 258 endpoints on placement
estimates. The incremental rerouting of each move is the likely cause; it was not profiled.

The next run should reach global route with margin instead of repairing there. The wires lost
35 ps against the placement estimates, so setup repair after the tree with a margin of about 40 ps,
in place of 5, should leave global route near zero. The repair at global route also needs a bound
on its effort.

What went unchecked
-------------------

- Detailed routing, antenna checks on real wires, DRC and extraction. ``flow/finish.tcl`` ran
  once on the unrouted tree database to test its steps (fill, DEF, netlist, KLayout stream with
  absolute LEF paths). It placed 401,255 filler cells and wrote a GDS in which the three SRAM
  masters stay empty, as allowed, and found nothing to extract.
- ``repair_antennas`` was tried on a global route of a development database. The technology LEF
  has no antenna rules and the library no diode, so it only warned (GRT-0246).
- Hold at the fast corner on the global routes was 6.8 ps, before any repair there.
