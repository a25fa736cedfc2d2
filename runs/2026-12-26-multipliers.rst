Multipliers of release 1.2
==========================

Commit: 0bbd15d (the multiplier files, before the local clock gates were merged into the same tree).
Each unit was synthesised alone with the project's synthesis script at SS, the "before" figures
from the files of f031ea6, and the whole design with ``make synth`` in a build folder of its own.
Stage timing is from OpenSTA at SS on the synthesised netlist with ideal clocks and no wires, with
the 28 ps uncertainty and the 5% late derate, as slack against the 941 ps period.

Cause and change
----------------

The four-product ``dpd_cmul`` mapped to about 7,900 cells, and the energy unit spent a whole
complex multiplier on a sum of squares (review finding S6). The complex products now use three real
products with radix-4 Booth digits, the energy unit and both magnitude index units use the squarer
``dpd_square_sum``, and the lag multiplier adds the multiplicand and its double in one three-input
sum instead of storing a triple. Latencies are unchanged (Release 1.2 in the plan).

.. list-table:: Cells and area, each unit synthesised alone
   :header-rows: 1

   * - unit
     - cells before
     - cells after
     - area before (um²)
     - area after (um²)
   * - ``dpd_cmul``
     - 7,862
     - 5,095
     - 961.7
     - 653.2
   * - ``dpd_adapt_lane`` (with its ``dpd_cmul``)
     - 8,768
     - 5,798
     - 1,071.3
     - 736.9
   * - ``dpd_energy_unit``
     - 2,689
     - 2,551
     - 333.5
     - 312.7
   * - ``dpd_mag_index``
     - 3,511
     - 2,541
     - 431.8
     - 308.8
   * - ``dpd_lag_multiplier`` (two in the design)
     - 1,879
     - 1,359
     - 220.9
     - 160.7
   * - ``dpd_square_sum`` (new)
     - -
     - 2,102
     - -
     - 258.6
   * - whole design
     - 76,242
     - 67,333
     - 14,724.8
     - 13,738.1

The whole design of f031ea6 gives 76,242 cells with these tools, against the 76,228 quoted for the
patched sources of 1.1. The energy unit gains little, because synthesis had already merged most of
the old symmetric products. A one-piece Booth product (4,696 cells) lost 80 ps in the whole-design
synthesis, so the product is kept as a high and a low part split at bit 16.

.. list-table:: Worst slack by stage at SS (ps), whole-design synthesis, ideal clocks
   :header-rows: 1

   * - stage
     - before
     - after
   * - whole design, worst and total
     - -21.4 and -127.8
     - +74.4 and 0
   * - predistorter ``dpd_cmul`` stages 1, 2, 3
     - +18, -19, -17
     - +173, +74, +144
   * - lane ``dpd_cmul`` stages 1, 2
     - +11, +8
     - +166, +98
   * - squarer stage 2 (energy and index units)
     - -17 (index stage 1)
     - +108 to +121
   * - lag products
     - -21
     - +112 and +122

Stage 2 of the predistorter's ``dpd_cmul`` (arrival 823 ps against 897 ps required) is now the
worst endpoint of the synthesised design. Synthesis sizes for area against its own longest-path
estimate, which fell from 1,447 to 1,232 ps, so the slack of untouched units moved too and is noisy.

Checks
------

- ``tests/units/multiplier/run.sh``: 530,737 passed. Every combination of 13 extreme values on
  all four operands (-32768 and 32767 among them), each operand through all 65,536 values, 200,000
  random sets, and 20,016 lag multiplier products. It failed on a changed Booth bias, a dropped
  Booth term, a dropped sign row of the squarer and a broken lag multiplier digit mask.
- Unit tests ``tables`` (8 passed) and ``adaptation`` (711 passed), and the locked testbench under
  the sign-off command (design 14 of 14, bench 14 of 14, adapt cycles 6,322), on the multipliers
  alone and again with the clock gates.
- Mutants on the multipliers alone: 30 of 30 and 20 of 20 caught.

Not run: placement or any later stage on the multipliers alone, equivalence, gate-level
simulation. ``dpd_lag_magnitude`` was examined and left as it was, since each stage is already one
16-bit operation.
