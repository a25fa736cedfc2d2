Clock trunk and trees
=====================

Commit: the flow files of c9c6da3 with these stage scripts before they were committed, on the
placed database of the one-lane run built from c9c6da3, in which ``scan_en`` was not yet buffered.

Command: ``flow/cts.tcl`` on the placed database of the one-lane run, with ``BUILD`` set to a
scratch folder, and ``scripts/clock_report.tcl`` on each result (SS, func, placement estimate).

The trunk of the plan was built (entry buffer, centre buffer, one leg buffer for each of the five
gates) and ordinary trees below the gates with ``clock_tree_synthesis -clk_nets``. The first
attempts decided the cell flavour, the trunk shape and the way the trees are balanced against each
other.

Trunk shape
-----------

With one buffer at the entry and one at the die centre driving the five gates directly, the legs
differed only in wire length, but the centre buffer carried about 300 um of leg wire. The gate
inputs arrived between 121 and 152 ps with slews up to 133 ps. With a leg buffer for each gate,
standing 4 um from the centre towards its gate and sized for its leg, the five gate inputs arrived
within 3 ps of each other with slews under 46 ps, for the same insertion. The leg buffers were kept.

::

   leg tbl: gate input 138.9 ps, slew 39.2 ps
   leg mod: gate input 138.6 ps, slew 44.4 ps
   leg ctl: gate input 136.2 ps, slew 44.4 ps
   leg cap: gate input 141.7 ps, slew 42.5 ps
   leg adp: gate input 138.8 ps, slew 43.1 ps

Insertion
---------

With LVT clock buffers and the gates' RVT cell, the modulator's tree alone reached 368 ps, over
the 350 ps target before any balancing. The trunk took 137 ps to the gate inputs, the gate about
30 ps and the five-level tree below it up to 200 ps. Larger sink clusters (30 sinks, 80 um) cut one
level but only about 10 ps. Swapping every clock buffer and the six gates to the SLVT flavour of the
same cells took the whole domain to 305 ps before balancing, so the flow now builds the clock with
SLVT cells. They are about 1,000 of 78,000 cells.

.. list-table::
   :header-rows: 1

   * - clock cells, clusters
     - gate outputs (ps)
     - modulator tree sinks (ps)
     - latest sink (ps)
     - skew before balancing (ps)
   * - LVT, default clusters
     - 154 to 176
     - 321 to 368
     - 368
     - 233
   * - LVT, 30 sinks within 80 um
     - 169 to 183
     - 317 to 354
     - 365
     - 230
   * - SLVT, 30 sinks within 80 um
     - 138 to 148
     - 260 to 292
     - 305
     - 186

With the 18 SRAM clock pins left on the gated nets, the tree builder put them on trees of their
own. The table gate's output then arrived at 220 ps, 50 ps after the others, because it drove the
six macro pins, and the latest sink of the domain reached 470 ps. Taking the pins off before the
tree and hanging each on a buffer of its own beside the nearest leaf buffer of its region removed
both.

Balancing the trees
-------------------

The tree builder balances each listed net on its own, so the controller's 287 flops arrived about
60 ps before the modulator's 6,402. Padding each tree at its root in one computed step overshot,
because a pad in front of a large tree's root buffer adds more than the step measured on a small
one. The flow now pads one buffer at a time and measures again. After padding and a last sizing of
the leg buffers against the gate outputs, the domain spread over 63 ps.

::

   tree tbl: gate output 145.8 ps, sinks 276.3 to 326.0 ps
   tree mod: gate output 145.8 ps, sinks 268.3 to 299.9 ps
   tree ctl: gate output 144.9 ps, sinks 290.0 to 317.6 ps
   tree cap: gate output 146.0 ps, sinks 270.8 to 305.2 ps
   tree adp: gate output 140.8 ps, sinks 263.2 to 306.6 ps

What failed on the way
----------------------

- ``clock_tree_synthesis`` stopped with CTS-0118 (no physical master for the dummy cell
  INVx4_ASAP7_75t_R) once both corners were loaded. The flow builds without dummy loads.
- ``insert_buffer`` with a single load pin crashed OpenROAD (signal 11 in the name uniquifier).
  Pad buffers are now made and connected through the database.
- In the shift mode, the case analysis on ``test_mode`` holds the gates' test enable at 1 and
  OpenSTA then passes no edge through them, so every gated sink was unclocked and the report could
  not measure the domain. The report takes the constant off ``test_mode`` in that mode, since the
  gates are open and their clock arc does not depend on the enable.
