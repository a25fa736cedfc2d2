First routed builds of release 1.2
==================================

Two builds of the 1.2 RTL (0bbd15d, unchanged since) from the same placement (64,654 cells placed,
the placement of ``make place`` at 0bbd15d), each through the clock stage, routing, both ECO stages
and finishing, with ``make`` on a build folder of its own:

- r12: the clock stage of be6dc62 (scan order by clock leaf and the local-gate subtrees together,
  run for the first time) with one fix: a leaf split twice gave its second buffer the name of the
  first, and the stage stopped on ``invalid command name "NULL"``. Split buffers are now numbered.
- r12b: the same, with root pads and the drivers of the SRAM clock feeds sized to the leaf slew goal,
  and the timing ECO repairing setup under 30 ps (a173380).

The sign-off command ran on r12 with a copy of the configuration whose files point at its build
(``signoff run ... -j 6``). The own checks that ran on r12 are ``scripts/hold_buffers.py``,
``scripts/area_report.py`` and ``scripts/rxslot_power.sh``.

Clock stage
-----------

With both changes together, the merged stage ran in one pass. Its own lines on r12::

   local gates taken off: 50, subtrees built
   tree ctl: mean 202.6 ps, now 279.4 against 283.0, 5 pad buffers at the root
   local gates against the mean 286.6 ps, 18 pads
   scan: links 33709 um before the new order, 41123 um after
   [INFO RSZ-0032] Inserted 339 hold buffers.        (func, both corners)
   [INFO RSZ-0032] Inserted 120 hold buffers.        (shift session)

The clock report on r12's clock-stage database (placement estimates) met every target, but its
widest clock slew was 116.2 ps at SS on the input of an SRAM feed. The root pads of the balancing
step were BUFx2 cells, and the one at the capture region's root drove nine BUFx12f feeds and branch
buffers. In r12b each pad takes the next size up until its loads meet the 45 ps goal, and the drivers
of the nets that the feeds join are sized the same way (the obs gate to ICGx4, the capture gate to
ICGx4, the table tree's first buffer to BUFx24)::

   feed driver u_gate_obs.u_icg: ICGx4_ASAP7_75t_SL, loads 38.0 ps at SS, 67.4 before
   feed driver u_gate_cap.u_icg: ICGx4_ASAP7_75t_SL, loads 78.8 ps at SS, 140.7 before
   feed driver clkbuf_0_clk_tbl: BUFx24_ASAP7_75t_SL, loads 65.4 ps at SS, 69.9 before

.. list-table:: Clock stage, placement estimates
   :header-rows: 1

   * - figure
     - r12
     - r12b
   * - clk_core insertion and skew, SS
     - 314.0, 59.9 ps
     - 314.9, 60.4 ps
   * - clk_core insertion and skew, FF
     - 208.7, 43.3 ps
     - 213.1, 47.4 ps
   * - regional gate outputs, spread at SS (with the controller leg)
     - 8.7 (15.6) ps
     - 6.1 (13.0) ps
   * - clk_obs insertion and skew, SS
     - 157.4, 15.4 ps
     - 145.7, 15.2 ps
   * - widest clock slew at SS, any clock pin
     - 116.2 ps (``clk_sram_feed_8/A``)
     - 92.9 ps (``clkbuf_4_3__f_clk_ctl/A``)
   * - clock-pin slew at the sinks, SS
     - 43.6 ps
     - 43.6 ps
   * - setup after the stage's repair
     - +34.9 ps
     - +23.5 ps
   * - hold buffers, func and shift sessions
     - 339 and 120
     - 366 and 127

Routing and ECO
---------------

Both routed with no overflow at global route and no violation after detailed routing. r12 read
+21.1 ps of setup on the routed wires, and its timing ECO left it there because it repaired setup only
below zero. r12b read +32.7 ps before its ECO, so its new 30 ps goal asked for no repair::

   r12   routed: worst setup 21.1 ps, worst hold 10.0 ps
   r12b  routed: worst setup 32.7 ps, worst hold 10.3 ps

The timing ECO routed 46 nets again on r12 whose old wires had a joint inside their own pin, and
finished in one session.

Sign-off of r12
---------------

26 checks passed, among them equiv, gatesim (18 of 18), bench, lvs, drc, slack (45 of 45), clocks,
ir and mutants. Four failed:

- ``goals``: ``setup_slack_func_SS_ns`` 0.021132 against at least 0.027964, the 1.1 figure.
- ``rtl``: ``1264 of 9343 registers' next states differ from the RTL``, with 2,400 RTL registers and
  2,383 netlist registers without a partner. The differing registers were 792 modulator slot
  registers, ``u_adaptation.z_sample`` and four valid flags.
- ``rebuilt`` and ``record``: the copy of the configuration had no views and no recorded row.

The RTL comparison was examined by simulating ``1_synth.v`` beside the RTL under the bench's
``slots`` and ``workload`` runs, with 3,914 registers paired by function and compared at every
core clock edge: none differed. Paired by name, as the check pairs them, 792 differed. Yosys's
memory passes had read the slot buffers of the modulator (36 words of 11 bits in each unit) and
``active_flight`` as memories and widened units 0 to 8 into rows of four words, so that the
netlist flop ``slot[1][3]`` held the RTL's ``slot[4][3]``. 1.1's netlist had every unit widened
alike and passed the check; why the check paired those correctly was not traced. Two fixes were tried:

- r13 (1da3b0b): synthesis mapped every register array to flops word by word ahead of generic
  synthesis. The names came out right, and the netlist had 63,386 cells, but the arrays lost the
  optimisation of the memory passes. Before repair the placement read -99.7 ps (r12's placement
  -28.0 ps), on the interpolator's CIC rounding registers and the lag multiplier, and after the
  clock stage's repair -0.8 ps against r12's +34.9 ps. Global routing then read -33.7 ps after
  three repair rounds, and the run was stopped there. The change was taken back.
- r14: the two arrays that were widened, ``slot`` in ``dpd_submodulator`` and ``active_flight`` in
  ``dpd_adaptation``, are declared packed, so synthesis infers no memory for them and every other
  array is synthesised as before. The function is the same (14 of 14 bench runs under the sign-off
  command). Its placement read -10.5 ps before repair and +10.9 ps after.

Sign-off of r12b
----------------

``signoff run signoff/dpd_tx.toml -j 8 --record`` on r12b as the checkout's build: 27 passed, with
``goals`` now met (setup +32.7 ps func SS, +72.1 ps shift SS; hold +10.3 ps func FF, +8.8 ps shift
FF, +29.8 ps func SS), clock-pin slew 40.5 ps at TT, IR drop 1.51%, 66,562
placed cells, 10,164 um² of standard cells. ``rtl`` failed as on r12 (1,260 of 9,341 registers), and
``rebuilt`` failed because views/ still held 1.1's Liberty and constraint views; the LEF equalled
1.1's byte for byte. The recorded figures were not kept. The own checks of ``make signoff`` did not
run on r12b: the synthesis change below was committed while the run was going, the clock report's
``make`` started to rebuild the design from synthesis, and the run was stopped.

Own checks on r12
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - r12
     - 1.2 target
   * - hold buffers, all classes
     - 6,010
     - 1,041
     - 1,500
   * - on scan inputs, on SRAM inputs
     - 4,256, 929
     - 344, 445
     - 400, none set
   * - other flop inputs, more than one class
     - 325, 500
     - 165, 87
     - none set
   * - standard cells placed, taps left out
     - 86,513
     - 66,525
     - 79,000
   * - standard-cell area (sign-off ``cell_area_um2``)
     - 12,067 um²
     - 10,159 um²
     - 11,200 um²
   * - standard-cell power at full load, SS
     - 31.21 mW
     - 26.33 mW
     - 28.1 mW
   * - receive-slot share
     - 7.06%
     - 7.15%
     - 15%
   * - SLVT share, taps included
     - 9.68%
     - 8.69%
     - 35%

The receive-slot script first failed to build its simulation, since ``design.json`` did not list
``tb/dpd_tb_invert.sv`` among the bench files. The sign-off bench found the module without it.
The list now names it (a173380).

Not run or not checked
----------------------

- r12 and r12b are not the release: their synthesis has the widened arrays. No scan shift
  simulation, reset simulation, clock report on the final database or power breakdown ran on
  either.
- The 92.9 ps clock slew of r12b is on a clock-tree buffer input at SS on the placement estimate.
  Sign-off holds only the register clock pins (60 ps at TT).
- The random-stimulus comparison covered the registers that the check listed as differing, and two
  bench runs. It is a diagnosis, not a check of the project.
