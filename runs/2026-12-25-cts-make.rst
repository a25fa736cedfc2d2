Clock tree stage from make
==========================

Commit: 140766a (the stage scripts as committed), on the placement of 52c4822 in the working build.
Commands: ``make cts``, then ``make clock-report CLOCK_DATABASE=build/dpd_tx/4_cts.odb``.

This repeats the trial of the clock tree stage (Clock tree stage) through make, on the placement
whose ``scan_en`` is buffered. The stage took about 10 minutes on 4 threads, against 28 in the
trial, where the unbuffered ``scan_en`` net slowed repair.

::

   clk_core insertion, 11756 pins                    327.0    350.0  met
   clk_core skew, gated and ungated                   69.1     80.0  met
   clk_obs insertion, 104 pins                       158.2    350.0  met
   clk_obs skew, gated and ungated                    79.1     80.0  met
   clock report: every target met

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - spread of the five gate outputs (ps)
     - 3.4
     - 8.2
   * - clk_core insertion (ps)
     - 327.0
     - 219.2
   * - clk_core skew (ps)
     - 69.1
     - 46.1
   * - clk_obs insertion (ps)
     - 158.2
     - 111.4
   * - clk_obs skew (ps)
     - 79.1
     - 62.1
   * - worst clock-pin slew (ps, no SDC limit)
     - 157.6
     - 116.3

Func and shift modes gave the same figures. Setup after the tree was -74.3 ps (TNS -3,208 ps) and
hold -67.1 ps before repair. After repair at SS and FF, with 5,705 hold buffers, setup is met with
2.2 ps to spare and the worst hold slack is +10.9 ps. These are estimates on placement wires with
typical-only SRAM views. The clk_obs skew stands 0.9 ps inside its limit, which routing can take
away, and the setup margin of 2.2 ps is smaller than the 35 ps that global routing cost in the trial
(Global route).
