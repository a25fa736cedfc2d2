ECO 1.1
=======

Release 1.1 adds the lane inversion: CTRL bit 2 ``ser_invert`` complements every bit of
``ser_data``, and ID reads 0xD7D0_0101. The RTL change is eco/rtl.patch: a register in the register
file, cleared by the core reset, passed to the modulator's output, where the port register takes
``port_byte ^ {8{ser_invert}}``, and read back in CTRL. eco/model.patch, eco/tb.patch and
eco/tests.patch carry the model, the bench run ``invert`` and the unit tests. ``make eco-source``
applies them to a copy of the sources, and ``make eco-synth`` synthesises the copy with the 1.0
synthesis script as the reference for equivalence (76,228 cells against 1.0's 76,460; ABC's result
differs throughout, and the sign-off command matches the registers by name).

The ECO stage (``make eco``, eco/ser_invert.tcl) reads the final 1.0 database and its SPEF, finds
the logic it extends by query and checks each cell it expects there:

- The new register copies the next-state logic of ``pd_bypass``, its neighbour in CTRL: the CTRL
  write enable (the A2 pin of pd_bypass's OA211), write data bit 2 (where LOOP_DELAY bit 2 loads
  it) and the core reset. AND2, NOR2 and OA21 form its next state. It takes pd_bypass's clock leaf
  (``clknet_leaf_2_clk_ctl``, 31 sinks then 32) and scan enable, and enters pd_bypass's chain just
  ahead of it.
- An XNOR2x2 with the register's inverted output goes in front of each ser_data port register's D.
  XNOR2x1 was left out because the platform's FF and SS views give it different arcs.
- The response register ``cr_rdata`` takes register data through a mask of the decode state. For
  CTRL bit 2 a NOR2 and an AND4, and for ID bit 0 an AND4, are ORed into bits 2 and 0 of that data
  under the same mask and the register index.

That is 17 cells. ``repair_design`` added two BUFx12f on the inverted output, which spans about
170 um (Manhattan) from the controller to the port registers, and sized the new register to
SDFHx2. Fill was taken out within 4 um and four rows of each new cell, every 1.0 cell was held, and
the new cells were legalised into the free sites. The 39 nets whose pins changed lost their wires
and were routed again in the same incremental window, and the gaps were filled again.

::

   eco: added eco_ser_invert_buffer_1          BUFx12f_ASAP7_75t_R    at 133.920 95.850
   eco: added eco_ser_invert_buffer_2          BUFx12f_ASAP7_75t_R    at 150.768 41.850
   eco: added ser_invert$_SDFFE_PN0P_          SDFHx2_ASAP7_75t_R     at 88.884 108.270
   eco: added eco_ser_data_invert_0            XNOR2x2_ASAP7_75t_R    at 162.648 9.180
   eco: added eco_read_data_bit2               OR2x2_ASAP7_75t_R      at 130.410 102.870
   eco: 39 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The stage's 39 are the nets whose pins changed: the 19 new nets and 20 of 1.0's. The
sign-off command counts 43 rerouted nets. The four others were found by comparing the NETS
sections of the two DEFs that the command's ``frozen`` check writes (start and final), net by net:
``_000002_``, ``net6638`` (beside the new register, x 88 to 98 um), ``_008854_`` and ``net8155``
(beside the port XNORs, x 162 to 167 um, y 10 to 12 um). Their pins are unchanged, and their changed
segments (1, 27, 7 and 16 taken away; 9, 18, 7 and 11 added) lie beside the new wires. The only
step of the stage that can change a wire it did not destroy is the detailed router, which cleared
134 violations of its first pass around the new wires; that it changed these four was reasoned
from this, not traced in the router's log. The comparison was a one-off Python script on the
checkout's build, not kept in the repository; the release run's ECO database is byte for byte the
same (runs: Release 1.1).

Sign-off of 1.1
---------------

``signoff run signoff/dpd_tx_eco.toml -j 8`` on the checkout's build (1.0 database byte for byte
that of the release run) passed every check but two at the first run: ``rebuilt``, because
views-1.1/ did not exist yet, and ``record``, because runs/signoff.csv had no row for dpd_tx-eco.
Both were then made (``make eco-views``, ``make eco-views-commit``, and a run with ``--record``),
and that second run gave::

   SIGNOFF PASS dpd_tx-eco: 30 passed; not applicable: antenna, levels, faults, record

The first run's checks, in part::

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  goals        5 of 5 items passed
           note: cells_removed = 0, with no bound
           note: nets_rerouted = 43, with no bound
   PASS  bench        14 of 14 items passed
   PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (release run)
     - 1.1 (this run)
   * - cells added, removed, moved, resized
     - -
     - 19, 0, 0, 0
   * - nets rerouted
     - -
     - 43
   * - setup at SS, func and shift (ps)
     - +27.952, +155.41
     - +27.964, +155.35
   * - hold at FF, func and shift (ps)
     - +10.516, +7.912
     - +10.516, +7.911
   * - power, workload at SS (mW)
     - 105.41
     - 105.42
   * - cell area (um²)
     - 12,063.7
     - 12,067
   * - synthesised cells
     - 76,460
     - 76,228 (the patched RTL, synthesised again)
   * - clk_core insertion and skew, SS (ps)
     - 290.5, 50.3
     - 290.5, 50.4
   * - clk_core insertion and skew, FF (ps)
     - 196.6, 37.8
     - 196.6, 37.8
   * - scan chains, flops
     - 16 pass, 12,061
     - 16 pass, 12,062 (chain 5: 840, no longer inverting)
   * - SLVT share, utilisation without the keep-out
     - 9.69%, 48.96%
     - 9.68%, 48.97%

Worst paths through the new logic (``make eco-paths``, on the ECO's extracted wires, one mode and
corner a session): setup +130.7 ps at SS (the CTRL write enable into the new register), +483.6 ps
from the new register to ``ser_data[0]``; hold +17.0 ps at FF (the scan input of the new register,
behind 1.0's hold buffer), +51.3 ps at SS. The check stops when an endpoint is untimed: its first run
read the shift mode with ``test_mode`` held constant, as the flow's shift stage does not, gave
infinite slack on the scan paths, and was changed to take the constant off as that stage does.

::

   ser_invert$_SDFFE_PN0P_/CLK (SDFHx2_ASAP7_75t_R)             270.8
   ser_invert$_SDFFE_PN0P_/QN (SDFHx2_ASAP7_75t_R)       155.2  426.0
   eco_ser_invert_buffer_1/Y (BUFx12f_ASAP7_75t_R)        70.4  496.4
   eco_ser_invert_buffer_2/Y (BUFx12f_ASAP7_75t_R)        58.0  554.4
   eco_ser_data_invert_0/Y (XNOR2x2_ASAP7_75t_R)          76.4  630.8
   ser_data[0]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)           0.5  631.3
                                                         483.6   slack (MET)

Whole sign-off on the checkout
------------------------------

After the ring test was added (c3ddc1d), ``make signoff`` ran in the checkout, whose 1.0 stages
were current, so it rebuilt no layout and ran every sign-off and own check of both versions::

   signoff: signoff passed in 1200 s
   signoff: eco_synth passed in 149 s
   signoff: eco_units passed in 79 s
   signoff: eco_signoff passed in 1161 s
   signoff: eco_paths passed in 166 s
   signoff: eco_rxslot_power passed in 302 s
   32 passed, 0 failed in 84 minutes
   SIGNOFF PASS dpd_tx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dpd_tx-eco: 31 passed; not applicable: antenna, levels, faults

The release run, the same command with ``SIGNOFF_FLAGS=--release`` in a fresh clone, was not made
yet.

What failed first
-----------------

- The stage was first two sessions, the edits and then the routing. The global router takes only
  nets that change inside its incremental window, so the 19 new nets, made in the first session,
  got no guides, and the second session stopped with "19 nets left without wires". The stage is now
  one session that opens the window before the first edit.
- Detailed placement failed (DPL-0036) on a repair buffer that ``repair_design`` had put outside
  the fill that was taken out. Fill is now taken out around every new cell before each
  legalisation.
- The new nets first had the names of their driving cells. The sign-off command's Yosys read of
  the final netlist stopped on the clash ("Cannot add cell ... a signal with the same name"), so
  the nets now have names of their own.
- The own receive-slot power check read the 1.0 bench from design.json, whose run expects ID
  0xD7D0_0100, and failed on the 1.1 netlist. The script now takes the bench from the design file
  that ``DESIGN_JSON`` names, the patched copy's for 1.1.

Not checked here
----------------

- In a transmit slot the bench cannot see from the ports in which cycle a ring write of CTRL is
  decided, so the run ``invert`` takes that cycle as two before the first complemented one and
  checks that it falls after the request; the exact one-cycle steps are checked in the controller
  unit test.
- The ECO adds the gates that the change needs by hand. Equivalence with the resynthesised patched
  RTL is the sign-off command's ``equiv`` and ``rtl``; no other proof of the patch was made.
