Runs
====

One row for each run that decided something. WNS and TNS are setup at SS with ideal clocks before
the clock tree, hold is the worst hold slack at SS before the tree, and area is the placed standard-cell
area reported by the placer. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
   * - first-synthesis
     - baffc3c
     - synthesis, per unit and flat at two lanes
     - -
     - -
     - -
     - -
     - -
     - 11,307 (cells, flat)
   * - place-two-lanes
     - baffc3c
     - placement
     - -17.7
     - -63.0
     - 23.2
     - 0.10 (placer)
     - -
     - 17,010
   * - place-one-lane
     - e6ad7fb
     - placement
     - 0.0
     - 0.0
     - 23.0
     - 0.10 (placer)
     - -
     - 15,956
   * - bench
     - e6ad7fb
     - RTL testbench and mutants under signoff
     - -
     - -
     - -
     - -
     - -
     - -
