First synthesis and the lane count
==================================

Commit: working tree after baffc3c, with ``ADAPT_LANES`` at the planned 2. Command: ``make synth``
for the flat count, and ``flow/synth.tcl`` with each unit as the top for the per-unit counts (macros
as black boxes, each counted as one cell).

The flat synthesis at two lanes gave 85,781 cells, of which 11,307 um² of standard cells and
4,564 um² of macros by their Liberty areas. The per-unit counts were:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - predistorter, table ports, six macros
     - 15,451
   * - ingress
     - 472
   * - interpolator
     - 10,367
   * - modulator
     - 18,549
   * - capture, eight macros
     - 2,762
   * - controller
     - 1,740
   * - ring node
     - 1,098
   * - adaptation, 1 / 2 / 3 lanes
     - 28,723 / 37,583 / 45,959

Summed, that is 79,162, 88,022 and 96,398 cells at one, two and three lanes, so every lane count
is above the planned 48,000 and one lane comes nearest. ``ADAPT_LANES`` was set to 1 in e6ad7fb.
The flat synthesis at one lane then gave 76,761 cells (runs/2026-12-25-place-one-lane.rst).

The excess is in the complex multipliers. A 16-bit complex product with four real products over
three pipeline stages maps to about 8,000 cells, where the plan counted 5,500 for a whole lane. The
predistorter, the lane and the energy unit each hold one, and the lag search holds two sequential
multipliers (about 5,300 cells). The two magnitude index units take about 3,400 cells each. This
stands as finding S6 in Design review.

Not checked here: the count after scan insertion and repair, which the placement records give.
