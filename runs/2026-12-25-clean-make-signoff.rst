Clean make signoff
==================

Commit: 2d08797. The repository was cloned into a new folder, build/ linked to an empty folder
under /var/cache, and the clone ran ``make signoff SIGNOFF_FLAGS=--record`` as one command, with the thread
counts that the Makefile pins (4 for most stages, 8 for routing, the ECO and finishing, ``-j 8``
for the sign-off command).

::

   signoff: flow passed in 5403 s
   signoff: views passed in 784 s
   signoff: view_check FAILED in 134 s
   signoff: view_check_fails FAILED in 0 s
   signoff: signoff passed in 1385 s
   signoff: clock_report passed in 378 s
   signoff: clock_report_fails passed in 48 s
   signoff: scan_shift passed in 153 s
   signoff: scan_shift_fails passed in 145 s
   signoff: reset_x passed in 3 s
   signoff: reset_x_fails passed in 3 s
   signoff: rxslot_power passed in 362 s
   signoff: rxslot_power_fails passed in 130 s
   signoff: area_report passed in 4 s
   signoff: area_report_fails passed in 4 s
   signoff: exception_report passed in 203 s
   signoff: gate_report passed in 93 s
   signoff: hold_buffers passed in 3 s
   signoff: tables_fail passed in 93 s
   signoff: failed: view_check view_check_fails
   17 passed, 2 failed in 155 minutes
   SIGNOFF PASS dpd_tx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The whole command took 155 minutes. The flow rebuilt the design from the RTL to GDS in 90 minutes, the ECO stage included (it stopped
once on the pin without access and ran again, as in the closure run). The final netlist, the DEF
and every text view are byte for byte equal to those of the closure run in the project's checkout,
and the sign-off figures are the same (runs: Closure run).

The view check and its failing case failed, because at 2d08797 the Makefile pointed the check at
the committed views, and these were committed only afterwards (b41c86c), from the closure run's
build. At b41c86c the check reads the views just built. On the closure run's build, which is equal,
``make view-check`` passed on all 880 arcs and the LEF, and ``make test-view-check`` failed its
damaged views as it should.

Release trial
-------------

On the closure run's build and the tree of b41c86c with the documents that followed, ``signoff run
signoff/dpd_tx.toml --release -j 6`` gave SIGNOFF PASS with 30 checks passed, ``rebuilt`` (9 of 9
views) and ``record`` (23 of 23 figures) among them. This is not the release: the release needs
one ``make signoff`` in a fresh clone of the release commit, which was not run.

What went unchecked
-------------------

- The clone stood in /tmp, outside the workspace that holds the locked limits, so sign-off
  reported ``lock`` as not applicable (27 passed). In the project's checkout the same run passed ``lock`` too (28 passed).

- ``make signoff`` was not run in a fresh clone of a commit that holds the views, so the view check
  has not passed inside one clean ``make signoff``.
- The scan shift power was not measured.
