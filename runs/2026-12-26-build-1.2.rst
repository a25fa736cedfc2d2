Build of release 1.2 at aacfc97
===============================

``make finish`` of aacfc97 in build folder r14 (the 1.2 RTL with the slot buffer and
``active_flight`` packed), copied to the checkout's build, then ``make signoff
SIGNOFF_FLAGS=--record``: views, view check, the sign-off command and every own check. It is the
first 1.2 database that meets the recovery targets. It is not the release: the sign-off command
fails ``rtl``, and no run in a fresh clone was made.

Sign-off
--------

::

   FAIL  rebuilt      1 of 9 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 232 of 11716 registers' next states differ from the RTL: u_adaptation.front_valid[0],
           u_adaptation.z_sample[0], ...
           note: 117 registers of the RTL have no partner: u_interpolator.u_cic_second_q.even_reg[0][1], ...
   PASS  goals        7 of 7 items passed
   SIGNOFF FAIL dpd_tx (not signed off): 27 passed; failed: rtl, rebuilt

``rebuilt`` failed because views/ still held 1.1's Liberty and constraint views. After ``make
views-commit``, ``signoff run --only rebuilt`` passed 9 of 9; the LEF did not change.

The packed arrays took the RTL comparison from 1,264 differing registers (runs: First routed builds
of release 1.2) to 232: ``u_adaptation.z_sample`` (32), ``front_valid[0]``, ``fb_valid`` and
``ref_valid``, with 197 registers that differ only through registers without a partner (modulator
slots, the interpolator's CIC rounding registers, ring output). The top slot of each modulator unit
loads the same data in every unit, and synthesis keeps it once for units 1 to 9, so 99 RTL
registers have no partner. ``fb_valid[0]`` and ``ref_valid[0]`` were merged into ``adp_fb_req`` and
``adp_ref_req``, as in 1.1. ``z_sample`` now sits behind the local gate ``u_gate_reference``, whose
enable reads ``ref_valid[3]``. An earlier simulation of the synthesised netlist beside the RTL with
these registers paired by function (``slots`` and ``workload`` bench runs) found them equal in every
cycle, and gatesim passes the bench on the final netlist, but the check's verdict was not settled.
It stays open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2 (aacfc97)
     - target
   * - cells after synthesis
     - 76,228
     - 63,981
     - 72,000
   * - placed cells
     - 86,513
     - 66,734
     - 79,000
   * - standard-cell area
     - 12,067 um²
     - 10,183 um²
     - 11,200 um²
   * - hold buffers, all classes (scan, SRAM, other, several)
     - 6,010 (4,256, 929, 325, 500)
     - 1,036 (349, 446, 158, 83)
     - 1,500 (400 scan)
   * - setup at SS, func and shift
     - +28.0, +155.4 ps
     - +30.6, +94.5 ps
     - +28.0
   * - hold at FF, func and shift
     - +10.5, +7.9 ps
     - +10.4, +10.0 ps
     - 6 beyond the uncertainty
   * - clock-pin slew at TT (sign-off)
     - 44.8 ps
     - 42.1 ps
     - 60 ps
   * - clk_core insertion, SS and FF
     - 290.5, 196.6 ps
     - 314.0, 208.3 ps
     - 350 ps
   * - clk_core skew, SS and FF
     - 50.4, 37.8 ps
     - 74.5, 51.6 ps
     - 80 ps
   * - regional gate outputs, spread SS and FF
     - 4.5, 8.8 ps
     - 7.5 (9.9 with the controller leg), 9.4 (12.0) ps
     - 25 ps
   * - clk_obs insertion and skew, SS
     - 138.1, 25.0 ps
     - 136.3, 11.6 ps
     - 350, 80 ps
   * - widest clock slew at SS, any clock pin (own report)
     - not reported
     - 81.9 ps (``clkbuf_4_10__f_clk_ctl/A``)
     - none set
   * - IR drop
     - 1.52%
     - 1.51%
     - 3%
   * - power, workload at SS (sign-off)
     - 105.4 mW
     - 100.4 mW
     - none set
   * - coverage, lines and branches
     - 99.4%, 98.6%
     - 99.4%, 98.3%
     - 90%
   * - mutants, all and control
     - 100%, 100%
     - 96.7%, 95.0%
     - 85%, 70%
   * - scan chains
     - 16 of 16, 12,062 flops
     - 16 of 16, 11,587 flops
     - 16 of 16

.. list-table:: Standard-cell power at full load, SS, workload activity (``make breakdown``)
   :header-rows: 1

   * - group
     - 1.1
     - 1.2 (aacfc97)
   * - clock network
     - 6.49 mW
     - 5.92 mW
   * - registers
     - 16.55 mW
     - 13.63 mW
   * - combinational logic
     - 6.98 mW
     - 5.95 mW
   * - leakage
     - 1.19 mW
     - 1.05 mW
   * - standard cells
     - 31.21 mW
     - 26.55 mW

The modulator takes 12.32 mW (46.4%), the interpolator 4.57 mW, the adaptation 4.38 mW and the
predistorter 2.86 mW.

The hold buffers are counted by ``make hold-buffers`` (names ``hold<N>``), the clock figures by
``make clock-report`` on the routed database, the rest by the sign-off command.

Not run or not met
------------------

- ``rtl`` fails as above, so the design is not signed off.
- The four-state reset simulation failed to compile on aacfc97: Icarus 13 rejects
  ``active_flight[m][2]`` on a packed two-dimensional array with a loop index. ``active_flight`` is
  now one 9-bit vector. With it the reset simulation and its failing case pass, as do the bench
  (14 of 14 under the sign-off command), the adaptation unit test and ``make lockstep`` (9 of 9),
  but that RTL has not been through the flow; its synthesis gives 64,161 cells.
- Inner clock-tree pins reach 81.9 ps at SS, about 70 ps at TT by the sinks' ratio, over the 60 ps
  that review finding T13 asks of every clock pin. Sign-off holds only the register clock pins
  (42.1 ps at TT).
- The clk_core skew at SS (74.5 ps) is 24 ps wider than 1.1's and 5.5 ps inside the limit. The
  local-gate subtrees were balanced against the regional mean on placement estimates only.
- Two mutants survive, both seen since the 1.2 RTL first ran under the sign-off command (the capture "running after
  acknowledge", killed by a capture unit test but not by the locked bench, and the table port's
  ``!we_q`` stuck at 1, equivalent by reasoning).
- No run in a fresh clone: the release run is still to be made.
