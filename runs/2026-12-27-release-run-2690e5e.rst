Release run of 2690e5e
======================

``make signoff SIGNOFF_FLAGS=--release`` as one command in a fresh clone of 2690e5e, cloned inside
the workspace (so that ``lock`` is judged), with build/ linked to an empty folder under /var/cache
and the thread counts pinned. 2690e5e carries the flow of 6848fe3 (hold repaired with 15 ps of
margin in the clock stage) and the views and ``runs/signoff.csv`` of the checkout's build of it
(runs: Build of release 1.2 at 6848fe3). Started at 22:59 UTC; the flow took 4,814 s, the views
671 s, the sign-off command 1,522 s, and the whole command 155 minutes.

Result
------

::

   signoff: flow passed in 4814 s
   signoff: views passed in 671 s
   signoff: view_check passed in 116 s
   signoff: signoff passed in 1522 s
   SIGNOFF PASS dpd_tx: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` (29 locked files equal, no pending row off the locked list), ``rebuilt`` (9 of 9 committed
views equal those just built) and ``record`` (every figure within 2% of ``runs/signoff.csv``) are
among the 30. Every own check passed, each with its failing case: 24 of 24 steps passed, 0 failed, in 155
minutes.

Repeatability
-------------

The synthesised netlist, the final netlist, the DEF and the final database of the release run are
byte for byte those of the checkout's build (MD5 345f3080..., 4db5c366..., f6654eb6...,
692b9d56...), and its LEF, Liberty and SDC views equal the checkout's (``cmp``). Its figures are
therefore those of the 6848fe3 column in the README.

What it does not settle
-----------------------

This flow leaves 430 hold buffers on scan inputs, over 1.2's target of 400, so the run is not the
release of 1.2. The flow of 3ea6275 (12 ps of hold margin) meets that target in a build from the
same placement (runs: Build of release 1.2 at 6848fe3); its own release run in a fresh clone has
not been made.
