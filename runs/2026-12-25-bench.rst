Testbench and mutants under signoff
===================================

Commit: e0899af (seven runs, first mutant run) and 5604468 (with ``lagsearch``). Commands:
``signoff run signoff/dpd_tx.toml --only lock,design,bench`` and ``--only mutants``.

The first full run of the bench on the integrated RTL passed all seven runs, with the figures
``out_bits_per_cycle`` 8, ``adapt_cycles`` 6,322 and ``adapt_lanes`` 1, so the lane-cycles goal
(6,500 at most) holds at 6,322. The second pass of the workload lowered the PA model's error energy
from 4,740 to 2,858.

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        12 of 12 items passed
   figures: bench_out_bits_per_cycle=8 bench_adapt_cycles=6322 bench_adapt_lanes=1

The first mutant run caught 48 of 50 and passed its bars, but left two survivors in the lag search:
a low bit of the sequential comparison multiplier, and bit 4 of the smaller magnitude component.
Both only matter when two lags are nearly tied. The run ``lagsearch`` was added, whose captures give
an exact three-way tie and feedback samples near a magnitude step, and checks the lag and the pass
against the bench's own reference. The next mutant run caught all 50.

.. list-table::
   :header-rows: 1

   * - run
     - mutants caught
     - survivors
   * - before ``lagsearch``
     - 48 of 50
     - 2 (lag search)
   * - after ``lagsearch``
     - 50 of 50
     - none

The eight runs take 12.5 s of wall time together. Coverage, gate-level simulation and the
four-state reset simulation were not run.
