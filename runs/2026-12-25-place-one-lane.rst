Placement at one lane
=====================

Commit: 52c4822, in a fresh clone with an empty build folder, as CI runs it. Command: ``make ci``,
whose ``make place`` took 18.7 minutes (synthesis, floorplan, macros, pins, grid, placement).
The same figures came from c9c6da3 in the working build.

This is the placement that the README quotes. ``ADAPT_LANES`` is 1, the flops are swapped for scan
flops and stitched into 16 chains by location (14 on clk_core, one each on clk_obs and clk_ring),
and the constraints carry 5% OCV, the 10% SRAM derate and the locked uncertainty. Clocks are ideal.

::

   outline: cells 10662.7 um2, macros 4674.9 um2
   outline: die 231.552 x 144.720 um, keep-out x >= 173.664, y <= 43.470, utilisation 51.81%
   Design area 16391 um^2 51% utilization.

Before timing repair the worst setup paths ended in the adaptation's shadow read-modify-write
(``u_rmw.coarse_q``), where the rounded gradient is added to the read entry, and in the
predistorter's magnitude index. ``repair_timing`` closed them by sizing and threshold swaps, with
35 buffers and 8 clones, so no RTL change was needed. Design repair runs with ``scan_en`` and
``test_mode`` released from case analysis, since it skips a net held constant, and ``scan_en``
would otherwise drive 12,034 scan flops unbuffered.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair and legalisation
   * - setup WNS at SS (ps)
     - -93.7
     - 0.0 (worst slack +3.8)
   * - setup TNS at SS (ps)
     - -2,683.5
     - 0.0
   * - violating endpoints
     - 138
     - 0
   * - worst hold slack at SS (ps)
     - 
     - 23.1

The placed design holds 80,200 standard cells besides taps, of which 5,796 (7.2%) are SLVT. The grid
passes ``check_power_grid`` on VDD and VSS, and ``signoff run --early`` passes on this database.
The layout picture (``make picture``) shows the modulator along the bottom edge left of the keep-out
and rising above it, the interpolator between the modulator and the capture region, the
predistorter under the tables on the left, and the adaptation across the middle.

Not checked here: hold at FF, clock latencies, routing. The regions are not fenced, so their
placement is the placer's choice within the macro and pin plan.
