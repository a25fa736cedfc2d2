Release 1.0
===========

Commit: 875fe40. The repository was cloned into a new folder inside the workspace that holds the
specification's locked limits, build/ was linked to an empty folder under /var/cache, and the clone
ran ``make signoff SIGNOFF_FLAGS=--release`` as one command, with the thread counts that the
Makefile pins (4 for most stages, 8 for routing, the ECO and finishing, ``-j 8`` for the sign-off
command). The commits from 875fe40 to 8a962ab change documents and run records only.

::

   signoff: flow passed in 5256 s
   signoff: views passed in 656 s
   signoff: view_check passed in 120 s
   signoff: view_check_fails passed in 4 s
   signoff: signoff passed in 1160 s
   signoff: clock_report passed in 297 s
   signoff: clock_report_fails passed in 36 s
   signoff: scan_shift passed in 117 s
   signoff: scan_shift_fails passed in 109 s
   signoff: reset_x passed in 2 s
   signoff: reset_x_fails passed in 2 s
   signoff: rxslot_power passed in 287 s
   signoff: rxslot_power_fails passed in 105 s
   signoff: area_report passed in 3 s
   signoff: area_report_fails passed in 3 s
   signoff: exception_report passed in 185 s
   signoff: gate_report passed in 88 s
   signoff: hold_buffers passed in 2 s
   signoff: tables_fail passed in 84 s
   19 passed, 0 failed in 141 minutes
   SIGNOFF PASS dpd_tx: 30 passed; not applicable: frozen, antenna, levels, faults

The sign-off command's checks, as it printed them (times left out)::

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        13 of 13 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed

Its figures line: setup slack 27.952 ps, hold slack 7.912 ps (the scan-shift mode at FF), 76,460
cells after synthesis, die 33,510 um², cell area 12,064 um², wire 394,360 um, power 105.41 mW,
50,083 timed endpoints, 32 exceptions covering 5,748 endpoints.

What the run showed
-------------------

- The flow took 88 minutes from the RTL to GDS, the ECO stage's second session included (it
  stopped once on the pin without access and ran again, as in the closure run). The synthesis
  netlist, the final netlist, the final DEF and the final database are byte for byte equal to those
  of the closure run in the project's checkout (MD5 compared).
- The nine text views that ``make views`` built equal the committed views in views/ byte for byte
  (``cmp``), and sign-off's ``rebuilt`` passed 9 of 9. ``lock`` passed, since the clone stood inside
  the workspace. ``record`` passed 23 of 23 figures against runs/signoff.csv of the closure run.
- The view check passed on all 880 arcs and the LEF's 137 pins, and failed its damaged views as it
  should. Its tables equal those of the closure run.
- The logs of the own checks (clock report, scan shift, reset simulation, receive-slot power, area,
  exception, gate and hold-buffer tables) equal those of the closure run's ``make signoff`` in the
  checkout, apart from run times. The figures are therefore those of the Closure run record:
  clk_core insertion 290.5 ps SS and 196.6 ps FF, skew 50.3 and 37.8 ps, gate tap spread 4.5 and
  8.8 ps; clk_obs 138.1 and 95.0 ps with skew 25.0 and 23.7 ps; receive-slot standard-cell power
  2.20 of 31.20 mW (7.06%); SLVT 9.69% of 91,270 cells; scan 16 of 16 chains, 12,061 flops.
- CI (``.ci/run`` in a fresh clone with an empty HOME) passed 16 of 16 steps on 3b4731e and on
  8a962ab, documents-only commits after 875fe40, in about 25 minutes each.
- On the tree of 8a962ab, with the checkout's build (byte for byte that of the release run),
  ``signoff run signoff/dpd_tx.toml --release -j 8`` gave SIGNOFF PASS with the same 30 checks and
  the same figures.

What went unchecked
-------------------

- The power in the scan-shift mode was not measured.
- The TT timing models were built and compared with the committed ones, but not with the block's
  own timing.
- dpd_tx was not timed flat in a top.
