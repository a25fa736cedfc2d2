Clock tree stage
================

Commit: the flow files of c9c6da3 with these stage scripts before they were committed, on the
placed database of the one-lane run built from c9c6da3, in which ``scan_en`` was not yet buffered.

Command: ``flow/cts.tcl`` with ``BUILD`` at a scratch folder holding a copy of the placed database
of the one-lane run, 4 threads, then ``scripts/clock_report.tcl`` at SS and FF in both modes.

The stage built the SLVT trunk and trees of Clock trunk, read the functional constraints again
with the tree built, and repaired setup and hold with the slow and the fast corner loaded together.
Every clock target was met on estimated wires (the figures are in Clock trunk, Measured arrivals).

Timing
------

Propagated clocks cost 53 ps of setup against the ideal clocks of placement, on 258 endpoints,
the worst in the adaptation's read-modify-write pipeline of tap 1. Hold was short by 64 ps at the
fast corner on 4,261 endpoints, the worst at the controller's slot-strobe register. The hold
endpoints were not sorted by kind.

::

   tns max -3285.14
   wns max -52.79
   worst slack min -64.38
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 5446 hold buffers.
   Design area 16450 um^2 52% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after repair and legalisation
   * - setup WNS, SS (ps)
     - -52.8
     - 1.0
   * - setup TNS (ps)
     - -3,285
     - 0
   * - hold WNS, worst corner (FF) (ps)
     - -64.4
     - 8.8
   * - standard-cell area (um²)
     - 15,956 at placement
     - 16,450
   * - clk_core insertion, SS (ps)
     - 324.4 before repair
     - 324.4
   * - clk_core skew, SS (ps)
     - 62.1 before repair
     - 62.1

Hold was repaired with a 15 ps margin, and legalisation took 6 ps of it back. The 5,446 hold
buffers are 7% of the cells. Setup ended 3.7 ps short on three endpoints in repair and met after
legalisation, with 1 ps to spare, so routing starts with almost no margin.

What failed or went unchecked
-----------------------------

- ``scan_en`` is one unbuffered net of 12,035 pins. Its estimated slew is about 100 ns against the
  library's 320 ps, which is most of the 12,047 slew and capacitance violations in the report.
  ``repair_design`` leaves it alone because the net is held by case analysis in the functional
  constraints. It needs a buffer tree in placement, where the scan flops are stitched.
- The first complete run ended with an OpenROAD error after the database was written, because
  this script was edited while it ran and OpenROAD reads its script as it goes. The database is
  complete, and the script as it stands is the one that ran apart from a checkpoint
  (``4_1_tree``) written before repair.
- All figures are from placement estimates and the typical-only SRAM views.
