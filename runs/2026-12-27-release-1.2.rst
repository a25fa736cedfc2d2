Release 1.2
===========

``make signoff SIGNOFF_FLAGS=--release`` as one command in a fresh clone of a3aa088, cloned inside
the workspace (so that ``lock`` is judged), with build/ linked to an empty folder under /var/cache
and the thread counts pinned. a3aa088 carries the flow of 3ea6275 (hold repaired with 12 ps of
margin in the clock stage and the shift-mode stage) and the views and ``runs/signoff.csv`` of its
build from 6848fe3's placement (views and record at 7ddcc18; runs: Build of release 1.2 at
6848fe3). It is the first build of that flow whole, from RTL, in one clone. Started at 09:24 UTC, on a
machine that held none of the earlier sessions' build folders. For about 45 minutes of the flow a CI rehearsal ran
beside it, and the whole run took 343 minutes against 155 for the release run of 2690e5e.

Result
------

::

   signoff: flow passed in 10697 s
   signoff: views passed in 1636 s
   signoff: view_check passed in 282 s
   signoff: view_check_fails passed in 9 s
   signoff: signoff passed in 3502 s
   SIGNOFF PASS dpd_tx: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` (3 of 3), ``rebuilt`` (9 of 9 committed views equal those just built) and ``record``
(23 of 23 figures within 2% of ``runs/signoff.csv``) are among the 30. The figures that the
sign-off command printed equal those of ``runs/signoff.csv`` at 7ddcc18 to the last digit given:
64,545 cells after synthesis, 10,250.5 um² of cells, setup +30.37 ps, hold +8.698 ps, 48,739
timed endpoints, 100.77 mW. The LEF, the seven Liberty and SDC views equal the committed views/
(``cmp``). The two mutant survivors are those listed before (ref_capture's running-after-acknowledge
mutant and the table port's ``!we_q`` stuck at 1).

Every own check passed, each with its failing case: 24 of 24 steps passed, 0 failed, in 343
minutes (flow 178, views 27, sign-off 58, own checks the rest). Their figures equal the README's
3ea6275 column: 617 hold buffers (35 on scan inputs, 362 on SRAM inputs, 148 other, 72 several);
clk_core insertion 307.4 ps at SS and 204.7 ps at FF, skew 64.7 and 48.4 ps, tap spread 8.8 ps
(16.2 ps with the controller leg) at SS; clk_obs 142.3 and 18.1 ps at SS; 16 of 16 chains shift,
11,699 flops; standard cells 26.77 mW at full load and 1.89 mW in the receive slot (7.05%); SLVT
8.55% (9.16% without taps).

Repeatability
-------------

The flow built whole from RTL in a fresh clone gives the views of the build that ran the 3ea6275
flow from 6848fe3's placement, so the figures of the README's 3ea6275 column are this run's.
