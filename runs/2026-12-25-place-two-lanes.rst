Placement at two lanes
======================

Commit: working tree after baffc3c (two lanes). Command: ``make place``.

This was the first placement of the whole design on the designed floorplan, with scan flops
swapped in, the clock gates in place, 5% OCV and the locked uncertainty. The outline from 52%
starting utilisation was 239.328 x 149.580 um, with 11,779 um² of cells and 4,675 um² of macros.

::

   wns max -17.68
   tns max -62.99
   worst slack min 23.17
   Design area 17010 um^2 50% utilization.

The worst setup paths were the first stage of the predistorter's complex multiplier, where a gain
register with a fanout of over a hundred drives the partial products, and the reset fan-out from
the core reset synchroniser. Both were within the 5% of the period (-47 ps) that placement needs.
The lane count moved to one before any fix (runs/2026-12-25-first-synthesis.rst), so this run
decided nothing on timing beyond showing that the plan's stage budget held.
