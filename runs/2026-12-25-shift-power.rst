Scan-shift power
================

Commit: 4d0fce5, which adds ``scripts/shift_power.tcl``, on the final database of release 1.0
(the checkout's build, byte for byte that of the release run). ``make shift-power``: one
OpenROAD session at SS on the final database with the extracted SPEF and the shift constraints,
about a minute on one thread.

Method: the shift constraints hold ``scan_en`` and ``test_mode`` at 1 and run every clock at 10 ns
(100 MHz), so every clock gate is open. No simulation is used. Every scan flop's output is given an
activity of 0.5 a cycle and a duty of 0.5, as random patterns give, and so are the ``scan_in``
ports; OpenSTA propagates those figures through the logic that the flops drive, without glitches or
correlation. The SRAM figures come from their typical-only views.

::

   scan flop outputs: 12061 of 12061 scan flops at activity 0.5 a cycle
   Group                    Internal    Switching      Leakage        Total
                               Power        Power        Power        Power (Watts)
   ------------------------------------------------------------------------
   Sequential           1.781051e-03 3.924284e-04 4.165698e-04 2.590049e-03  16.3%
   Combinational        4.491296e-03 2.858091e-03 6.028189e-04 7.952206e-03  50.0%
   Clock                1.657982e-04 2.494238e-04 1.141054e-04 5.293274e-04   3.3%
   Macro                3.041851e-03 0.000000e+00 1.804600e-03 4.846450e-03  30.4%
   ------------------------------------------------------------------------
   Total                9.480253e-03 3.499940e-03 2.938235e-03 1.591843e-02 100.0%

   macros: 14, 4.846 mW
   standard cells: 11.072 mW
   total: 15.918 mW

The estimate is 15.9 mW at SS, of which 4.8 mW in the SRAMs and 2.9 mW leakage, against 105.4 mW
in the functional workload (runs: Closure run). ``make test-shift-power`` gives the estimate a SPEF
that does not exist, and it fails as it should (1 passed).

What went unchecked
-------------------

- The activity is not simulated: a pattern set with low-power fill toggles less, and glitches in
  the logic are not counted.
- The capture cycles between shifts were not estimated.
