Release 1.1
===========

Commit: 4662665. The repository was cloned into a new folder inside the workspace that holds the
specification's locked limits, build/ was linked to an empty folder under /var/cache, and the clone
ran ``make signoff SIGNOFF_FLAGS=--release`` as one command, with the thread counts that the
Makefile pins (4 for most stages, 8 for routing, the ECO stages and finishing, ``-j 8`` for the
sign-off command). The command builds 1.0 from RTL to GDS, its views and checks, then the patched
copy of the sources, the ECO on the final 1.0 database, the 1.1 views and checks, and runs the
sign-off command with the release bars on each configuration. The commits after 4662665 change
documents and run records only.

::

   signoff: flow passed in 4908 s
   signoff: views passed in 730 s
   signoff: view_check passed in 116 s
   signoff: view_check_fails passed in 5 s
   signoff: signoff passed in 1182 s
   signoff: clock_report passed in 318 s
   signoff: clock_report_fails passed in 43 s
   signoff: scan_shift passed in 130 s
   signoff: scan_shift_fails passed in 117 s
   signoff: reset_x passed in 3 s
   signoff: reset_x_fails passed in 2 s
   signoff: rxslot_power passed in 317 s
   signoff: rxslot_power_fails passed in 124 s
   signoff: area_report passed in 5 s
   signoff: area_report_fails passed in 3 s
   signoff: exception_report passed in 222 s
   signoff: gate_report passed in 108 s
   signoff: hold_buffers passed in 3 s
   signoff: tables_fail passed in 107 s
   signoff: eco_source passed in 0 s
   signoff: eco_synth passed in 156 s
   signoff: eco_units passed in 104 s
   signoff: eco_flow passed in 912 s
   signoff: eco_views passed in 660 s
   signoff: eco_view_check passed in 106 s
   signoff: eco_signoff passed in 1272 s
   signoff: eco_paths passed in 170 s
   signoff: eco_clock_report passed in 302 s
   signoff: eco_scan_shift passed in 126 s
   signoff: eco_reset_x passed in 2 s
   signoff: eco_rxslot_power passed in 301 s
   signoff: eco_area_report passed in 4 s
   32 passed, 0 failed in 209 minutes

The two verdicts, as the sign-off command printed them::

   SIGNOFF PASS dpd_tx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dpd_tx-eco: 31 passed; not applicable: antenna, levels, faults

Both reports (report.json) carry ``release: true`` and list no check as not run.

The 1.1 configuration's checks, as printed (times left out)::

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  crossings    8 of 8 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          24 of 24 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed

The 1.0 configuration's checks are those listed in Release 1.0, with the same counts; ``record``
passed 23 of 23 for each configuration against runs/signoff.csv.

Figures
-------

From the two reports of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (dpd_tx)
     - 1.1 (dpd_tx-eco)
   * - setup at SS, func and shift (ps)
     - +27.952, +155.41
     - +27.964, +155.35
   * - hold at FF, func and shift (ps)
     - +10.516, +7.912
     - +10.516, +7.911
   * - hold at SS (ps)
     - +25.976
     - +25.976
   * - clock-pin slew at TT (ps)
     - 44.77
     - 44.77
   * - power, workload at SS (mW)
     - 105.41
     - 105.42
   * - static IR drop
     - 1.52% (9.5 mV)
     - 1.52% (9.5 mV)
   * - cells after synthesis
     - 76,460
     - 76,228 (the patched RTL, synthesised again)
   * - cell area (um²)
     - 12,063.7
     - 12,066.7
   * - timed endpoints, exceptions, endpoints excepted
     - 50,083, 32, 5,748
     - 50,087, 32, 5,750
   * - cells added, removed, resized, moved; nets rerouted
     - -
     - 19, 0, 0, 0; 43
   * - lines and branches covered, mutants killed
     - 99.4%, 98.6%, 100% (with the full-queue ring run, added after 1.0)
     - 99.4%, 98.6%, 100%

The own checks on the 1.1 database (logs of this run): clk_core insertion 290.5 ps SS and
196.6 ps FF, skew 50.4 and 37.8 ps, gate tap spread 4.5 and 8.8 ps, clk_obs 138.1 and 95.0 ps
with skew 25.0 and 23.7 ps, 442 leaf buffers, clock-pin slew at the sinks 49.1 and 42.9 ps; scan 16
of 16 chains, 12,062 flops; the reset simulation of the patched RTL 16 checks in 4 reset sequences,
no output unknown; receive-slot standard-cell power 2.204 of 31.206 mW (7.06%); utilisation
without the keep-out 48.97%, SLVT 9.68% of 91,289 cells (10.22% without taps); worst setup on a
changed path +130.7 ps at SS and worst hold +17.0 ps at FF (``make eco-paths``). The view check of
1.1 passed with a tolerance of 2 ps and the LEF's 137 pins.

What the run showed
-------------------

- The 1.0 flow took 82 minutes. The synthesis netlist, the final netlist, the final DEF and the
  final database of 1.0 are byte for byte equal to those of the project's checkout, which are those
  of the Release 1.0 run (MD5 compared). The GDS differs only in the dates of its library and
  structure records: with those fields zeroed, its 13,485,951 records are equal (a one-off Python
  comparison, not kept).
- The ECO stage ran in one session (no pin without access this time; 1.0's own ECO stage still
  needed its second session, as in the closure run) and took 15 minutes. The 1.1 netlists, DEF
  and database equal those of the checkout's ECO run (runs: ECO 1.1) byte for byte; the 1.1 SPEF
  differs only in its ``*DATE`` line and the GDS only in its record dates.
- The text views that ``make views`` and ``make eco-views`` built equal views/ and views-1.1/
  byte for byte (``rebuilt``, 9 of 9 in each configuration, and ``cmp``).
- The logs of every own check of both versions equal those of ``make signoff`` in the checkout
  (runs: ECO 1.1, Whole sign-off on the checkout), apart from run times and the folder name.
- The whole command took 209 minutes, against 141 for Release 1.0; the ECO steps add about 70.

What went unchecked
-------------------

- The power in the scan-shift mode was not measured (an estimate without vectors exists for 1.0:
  runs: Scan-shift power).
- The TT timing models were built and compared with the committed ones, but not with the block's
  own timing.
- dpd_tx was not timed flat in a top, and no mirrored instance was placed.
