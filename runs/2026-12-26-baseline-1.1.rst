Baseline of release 1.1 for power and area
==========================================

Commit: the one that adds ``scripts/power_breakdown.sh``, on the final database of release 1.1
(the checkout's ECO build, byte for byte that of the release run, runs: Release 1.1). ``make
breakdown BUILD=build/dpd_tx_eco DESIGN_JSON=build/dpd_tx_eco/src/design.json``, with its output
folder set to build/breakdown/dpd_tx_eco (``BREAKDOWN_WORK``) so that the release build stayed
untouched: one OpenROAD session on two threads and one OpenROAD Python session, 99 s.

Method: the session reads the database, the SS libraries, the final SPEF, the functional
constraints and the pin SAIF that ``make rxslot-power`` wrote for the workload window (10,597 to
22,347 ns of test ``workload``), exactly as the receive-slot power script does, and writes
``report_power`` and every cell's internal, switching and leakage power. The Python session sorts
the cells into classes and units and sums them:

- Clock buffers and gates are found from the three clock ports through buffers, inverters and ICGs.
  Flops are the other sequential cells. Hold buffers are the buffers that repair named ``hold*``,
  the two ``hold_eco_*`` of 1.0's timing ECO included. Every other buffer is a repair buffer,
  since synthesis maps none. The rest is logic, ties included.
- Placed cells are the standard cells without taps and fillers, as the README counts them, and
  area is their master area, as the sign-off command counts it.
- A register or macro belongs to the module instance in its name. Where a register drives a port of
  its unit it carries the name of the top-level wire, and the top module's port connections give
  the instance that drives that wire. Every other cell belongs to the registers, macros and ports
  that it drives through logic and buffers. Where those lie in several units, the ones among its
  own driving registers decide, and otherwise the cell goes to the row of cells shared by units.
  Hold and repair buffers are placed by the same rule, so each goes to the unit whose endpoints it
  serves. A clock buffer or gate goes to the unit of every clock pin below it, or to the shared row.

::

   placed cells: 86513 standard cells, 14 macros; 4776 taps and 386211 fillers left out (139.3 and 10837.9 um2)
   power report: total 75.8921 mW, macros 44.6866 mW, outside every group 0.0011 mW
   sum by cell: standard cells 31.2045 mW, with the top level 31.2056 mW, receive-slot script's full load 31.2056 mW
   report groups against classes: Clock 6.5755 mW against clock 6.5755 mW, Sequential 16.9061 mW against
     flops 16.9061 mW, Combinational 7.7229 mW against logic, hold and repair 7.7230 mW
   repair buffers by name: placeN 8769, load_slewN 153, inputN 90, wireN 89, rebufferN 73, outputN 34,
     cloneN 12, eco_ser_invert_buffer_N 2, split 1
   clock cells serving more than one unit: 86
   figure placed_cells 86513
   figure standard_cell_area_um2 12066.7
   power breakdown passed: build/dpd_tx_eco/6_final.odb

The standard cells add up to the receive-slot script's full-load figure of 31.2056 mW. OpenSTA's
total holds 0.0011 mW that is in no instance and no group. It belongs to the top level, where the
nets driven from the ports are, and the script's figure (total less macros) includes it. The classes
match OpenSTA's groups to 0.1 uW: the clock class is its Clock group, the flops its Sequential group,
and logic with hold and repair buffers its Combinational group. The cell count and area equal the
README's 86,513 placed cells and the sign-off command's 12,066.7 um².

Power by group
--------------

Leakage is listed apart for the standard cells. The macro row holds the SRAM leakage, which is not
in the standard-cell leakage row.

.. list-table:: Full-load power at SS by group (mW)
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
   * - clock network
     - 529
     - 2.531
     - 3.963
     -
     - 6.494
   * - registers
     - 12,079
     - 15.253
     - 1.292
     -
     - 16.545
   * - combinational logic
     - 73,905
     - 3.551
     - 3.430
     -
     - 6.980
   * - standard-cell leakage
     -
     -
     -
     - 1.186
     - 1.186
   * - top level, outside every cell
     -
     -
     -
     -
     - 0.001
   * - standard cells
     - 86,513
     - 21.334
     - 8.685
     - 1.186
     - 31.206
   * - macros (SRAM)
     - 14
     - 42.882
     - 0.000
     - 1.805
     - 44.687
   * - all
     -
     - 64.216
     - 8.685
     - 2.990
     - 75.892

Power by unit
-------------

Each class includes its leakage. The 86 clock cells of the shared row are the trunk and the upper
trees, which serve more than one unit. No clock buffer serves the ingress alone, so its clock is
in the shared row.
The wrappers at the top level (leg enable, reset and enable synchronisers, the clk_obs gate) have
rows of their own. The clock of ``u_ctl_leg_enable`` is the chain of 12 pad buffers
(``clk_pad_8`` to ``clk_pad_19``) that brings its ungated flop to the gated flops' arrival.

.. list-table:: Full-load standard-cell power at SS by unit and class (mW, leakage included)
   :header-rows: 1

   * - unit
     - flops
     - logic
     - clock buffers and gates
     - hold buffers
     - repair buffers
     - standard cells
     - share (%)
     - macros
   * - u_modulator
     - 7.949
     - 1.524
     - 2.079
     - 0.405
     - 0.721
     - 12.679
     - 40.6
     - 0.000
   * - u_adaptation
     - 3.750
     - 1.160
     - 1.587
     - 0.020
     - 0.585
     - 7.102
     - 22.8
     - 0.000
   * - u_interpolator
     - 2.407
     - 1.369
     - 0.552
     - 0.041
     - 0.465
     - 4.833
     - 15.5
     - 0.000
   * - u_predistorter
     - 1.869
     - 0.624
     - 0.705
     - 0.064
     - 0.431
     - 3.693
     - 11.8
     - 17.943
   * - u_capture
     - 0.393
     - 0.061
     - 0.433
     - 0.034
     - 0.067
     - 0.988
     - 3.2
     - 26.743
   * - u_controller
     - 0.329
     - 0.007
     - 0.176
     - 0.004
     - 0.002
     - 0.517
     - 1.7
     - 0.000
   * - u_ingress
     - 0.174
     - 0.035
     - 0.000
     - 0.013
     - 0.061
     - 0.283
     - 0.9
     - 0.000
   * - u_ring_node
     - 0.030
     - 0.006
     - 0.018
     - 0.000
     - 0.002
     - 0.055
     - 0.2
     - 0.000
   * - u_ctl_leg_enable
     - 0.001
     - 0.000
     - 0.019
     - 0.000
     - 0.000
     - 0.020
     - 0.1
     - 0.000
   * - u_rst_core
     - 0.003
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.003
     - 0.0
     - 0.000
   * - u_sync_obs_gate
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.0
     - 0.000
   * - u_rst_obs
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.0
     - 0.000
   * - u_rst_ring
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
     - 0.000
   * - u_gate_obs
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
     - 0.000
   * - (shared by units)
     - 0.000
     - 0.003
     - 1.007
     - 0.001
     - 0.018
     - 1.030
     - 3.3
     - 0.000
   * - all
     - 16.906
     - 4.788
     - 6.575
     - 0.582
     - 2.353
     - 31.205
     - 100.0
     - 44.687

Cells and area by unit and class
--------------------------------

.. list-table:: Placed cells by unit and class
   :header-rows: 1

   * - unit
     - flops
     - logic
     - clock buffers and gates
     - hold buffers
     - repair buffers
     - all
   * - u_modulator
     - 4,900
     - 11,195
     - 159
     - 2,332
     - 1,000
     - 19,586
   * - u_adaptation
     - 3,123
     - 23,077
     - 113
     - 731
     - 3,878
     - 30,922
   * - u_interpolator
     - 1,502
     - 7,479
     - 42
     - 302
     - 1,184
     - 10,509
   * - u_predistorter
     - 1,506
     - 12,319
     - 49
     - 1,395
     - 2,402
     - 17,671
   * - u_capture
     - 415
     - 2,389
     - 43
     - 774
     - 305
     - 3,926
   * - u_controller
     - 287
     - 1,087
     - 13
     - 196
     - 104
     - 1,687
   * - u_ingress
     - 104
     - 264
     - 0
     - 243
     - 100
     - 711
   * - u_ring_node
     - 233
     - 829
     - 12
     - 31
     - 56
     - 1,161
   * - u_ctl_leg_enable
     - 1
     - 3
     - 12
     - 0
     - 0
     - 16
   * - u_rst_core
     - 2
     - 4
     - 0
     - 0
     - 0
     - 6
   * - u_sync_obs_gate
     - 2
     - 3
     - 0
     - 0
     - 0
     - 5
   * - u_rst_obs
     - 2
     - 4
     - 0
     - 0
     - 0
     - 6
   * - u_rst_ring
     - 2
     - 4
     - 0
     - 0
     - 0
     - 6
   * - u_gate_obs
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1
   * - (shared by units)
     - 0
     - 12
     - 86
     - 8
     - 194
     - 300
   * - all
     - 12,079
     - 58,670
     - 529
     - 6,012
     - 9,223
     - 86,513

.. list-table:: Standard-cell area by unit and class (um²)
   :header-rows: 1

   * - unit
     - flops
     - logic
     - clock buffers and gates
     - hold buffers
     - repair buffers
     - all
   * - u_modulator
     - 1,788.1
     - 1,126.9
     - 28.4
     - 170.0
     - 116.8
     - 3,230.2
   * - u_adaptation
     - 1,144.8
     - 2,506.1
     - 21.1
     - 53.3
     - 319.6
     - 4,044.9
   * - u_interpolator
     - 550.9
     - 879.5
     - 7.5
     - 22.0
     - 94.0
     - 1,554.0
   * - u_predistorter
     - 552.4
     - 1,363.0
     - 8.9
     - 101.7
     - 194.8
     - 2,220.9
   * - u_capture
     - 151.6
     - 196.1
     - 9.0
     - 56.4
     - 24.2
     - 437.3
   * - u_controller
     - 105.4
     - 99.9
     - 2.4
     - 14.3
     - 8.5
     - 230.5
   * - u_ingress
     - 39.6
     - 27.8
     - 0.0
     - 17.7
     - 8.5
     - 93.7
   * - u_ring_node
     - 85.0
     - 77.1
     - 2.4
     - 2.3
     - 6.7
     - 173.5
   * - u_ctl_leg_enable
     - 0.4
     - 0.1
     - 0.9
     - 0.0
     - 0.0
     - 1.4
   * - u_rst_core
     - 0.8
     - 0.2
     - 0.0
     - 0.0
     - 0.0
     - 0.9
   * - u_sync_obs_gate
     - 0.8
     - 0.1
     - 0.0
     - 0.0
     - 0.0
     - 0.9
   * - u_rst_obs
     - 0.8
     - 0.2
     - 0.0
     - 0.0
     - 0.0
     - 0.9
   * - u_rst_ring
     - 0.8
     - 0.2
     - 0.0
     - 0.0
     - 0.0
     - 0.9
   * - u_gate_obs
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - (shared by units)
     - 0.0
     - 0.9
     - 16.8
     - 0.6
     - 58.2
     - 76.5
   * - all
     - 4,421.2
     - 6,278.2
     - 97.5
     - 438.3
     - 831.4
     - 12,066.7

Left out of both tables: 4,776 taps (139.3 um²), 386,211 fillers (10,837.9 um²)
and the 14 macros.

What pays
---------

The three complex multipliers (``dpd_cmul``) and the registers by how often they toggle, from the
script's list of module instances and its register table::

   instance u_predistorter.u_cmul cells 8049 area_um2 971.6 power_mw 0.8743 flops 370 logic 6137 clock 1 hold 100 repair 1441
   instance u_adaptation.g_lane[0].u_lane.u_cmul cells 8130 area_um2 976.2 power_mw 1.3720 flops 370 logic 6132 clock 5 hold 117 repair 1506
   instance u_adaptation.u_energy.u_cmul cells 2031 area_um2 257.2 power_mw 0.2061 flops 145 logic 1583 clock 0 hold 29 repair 274

.. list-table:: Registers by output toggles per clock cycle, workload window
   :header-rows: 1

   * - toggles
     - registers
     - power (mW)
     - internal (mW)
   * - never
     - 1,597
     - 1.673
     - 1.624
   * - under 1%
     - 1,047
     - 1.137
     - 1.107
   * - 1% to 10%
     - 2,885
     - 3.316
     - 3.137
   * - 10% to 50%
     - 6,020
     - 9.672
     - 8.480
   * - 50% or more
     - 530
     - 1.109
     - 0.906

.. list-table:: Hold buffers by the endpoints that they serve
   :header-rows: 1

   * - endpoint class
     - buffers
     - area (um²)
     - power (mW)
   * - SRAM macro inputs
     - 931
     - 67.9
     - 0.052
   * - scan inputs
     - 4,256
     - 310.3
     - 0.485
   * - other flop inputs
     - 325
     - 23.7
     - 0.023
   * - more than one class
     - 500
     - 36.5
     - 0.022

- Clock gating of register banks pays most. A flop whose output never changes still draws about
  1 uW of internal power at 1.0625 GHz, mostly at its clock pin: the 1,597 that never toggled in
  the window draw 1.624 mW of internal power. The 5,529 registers that toggle in under 10% of
  cycles draw 6.126 mW (20% of the standard-cell power), 5.868 mW of it internal. They are 2,795 of
  adaptation's 3,123 registers (3.208 mW), 1,295 of the predistorter's 1,506 (1.530 mW), 379 in
  the capture, 284 in the controller and 211 in the ring node. The busy units gain little: only
  294 of the modulator's 4,900 registers and 193 of the interpolator's 1,502 are that quiet. These
  figures bound the saving from above, because a register that loads the value it already holds
  does not toggle, yet its clock can be stopped only while its bank does not load. The 3,467
  registers that have an enable in synthesis (3.852 mW) are where a gate can take over the enable
  directly.
- Hold buffers pay in cell count more than in power: 6,012 cells (6.9% of the placed cells),
  438.3 um² (3.6%) and 0.582 mW (1.9%). The 4,256 on scan inputs are the bulk (310.3 um²,
  0.485 mW). They switch in the functional mode because a scan input follows the previous flop's
  output. The modulator holds 2,332 of the 6,012.
- The multipliers pay in area and cells more than in power. The three hold 18,210 cells (21.0% of
  the placed cells), 2,205.0 um² (18.3% of the standard-cell area) and 2.452 mW (7.9%). They also
  hold 3,221 of the 9,223 repair buffers. The energy unit's multiplier is a quarter of the others,
  because synthesis removed the unused real part.
- The modulator is 40.6% of the standard-cell power and its registers are busy, so gating will not
  reduce it. Repair buffers, at 9,223 cells, 831.4 um² and 2.353 mW, are larger than the hold
  buffers on every count.
- The SRAM views charge a fixed energy on every clock edge, whether the macro is accessed or not.
  The 44.7 mW of the macros therefore follows their clocks, and the capture's eight macros take
  26.7 mW of it. This is outside the standard-cell figure that the receive-slot target counts.

The same scripts ran on 1.0's final database (build/dpd_tx, output in build/breakdown/dpd_tx) and
passed: 86,494 placed cells, 12,063.7 um², and 31.2009 mW against the receive-slot script's
31.2008 mW. ``make test-breakdown`` gives the script a workload SAIF that does not exist and a build
folder without a database, and both fail with their message (2 passed).

What went unchecked
-------------------

- The unit of a logic cell or buffer comes from the connectivity rule above, not from the
  synthesis hierarchy, which the flat netlist does not keep. The sums were checked against
  OpenSTA's groups, but the attribution was not compared with a hierarchical synthesis.
- The last stage of each multiplier (its product registers and their adders) carries the parent's
  wire names, so it counts to the parent instance and not to the multiplier's row above.
- The register table counts output toggles, not enable duty, so the gating figures are upper bounds.
  No clock gate was tried.
- The macro figures come from typical-only views. The 0.0011 mW at the top level was not traced to
  individual nets.
