Clock trunk
===========

``clk_core`` reaches about 11,760 flop and macro clock pins through a trunk placed by script
and five gates, one for each region and one for the controller. Ordinary tree synthesis runs only
below the gates. The clock structure is built by the clock tree stage of the flow, and the project's clock
report measures it against the targets of the specification.

Entry and trunk
---------------

The port is on the bottom edge at x = 171.66 um, just left of the keep-out. Every trunk cell is
placed at a computed point and legalised afterwards.

.. list-table::
   :header-rows: 1

   * - cell
     - instance
     - placed at
     - drives
   * - entry buffer, BUFx16f (SLVT)
     - ``clk_core_entry``
     - one micron inside the core, above the port
     - the trunk to the die centre, about 128 um
   * - centre buffer, BUFx16f (SLVT)
     - ``clk_core_centre``
     - the die centre (115.8, 72.4)
     - the five leg buffers and the controller leg's enable flop
   * - leg buffers, BUFx2 to BUFx24 (SLVT)
     - ``clk_core_leg_tbl`` and the others
     - 4 um from the centre towards their gate
     - one gate each, over the leg's wire

Each leg buffer is sized so that its gate's input arrives with the others. The longest regional
leg (capture) sets the target with a BUFx12f. The controller's gate keeps a BUFx12f and is moved
along the line from the centre through its flops until its leg meets the target. After the trees
are built and padded, the leg buffers are sized once more against the mean of the four regional
gate outputs.

The trunk nets are routed on the clock layers (M4 to M7), and their delay is estimated with M5's
resistance and capacitance (19.3 ohm and 0.17 fF per um), in place of the platform's figure for
every clock wire, which is nearly three times higher.

Taps
----

Each regional gate stands at the centre of the flops that it clocks, with macros left out.

.. list-table::
   :header-rows: 1

   * - gate
     - net
     - sinks before the tree
     - position (um)
   * - ``u_gate_tbl``
     - ``clk_tbl``
     - 1,631 flops and 6 table macros
     - (47.3, 76.8)
   * - ``u_gate_mod``
     - ``clk_mod``
     - 6,402 flops
     - (112.7, 30.4)
   * - ``u_gate_cap``
     - ``clk_cap``
     - 286 flops and 8 capture macro read clocks
     - (184.1, 94.1)
   * - ``u_gate_adp``
     - ``clk_adp``
     - 3,135 flops
     - (113.3, 98.9)
   * - ``u_gate_ctl``
     - ``clk_ctl``
     - 287 flops
     - on the line from the centre through (95.1, 105.3), at about 1.6 times that distance

The gates are the SLVT flavour of ICGx2, and every clock buffer is SLVT too. With LVT buffers and
the RVT gate, the modulator's tree alone reached 368 ps of insertion.

Trees and balance
-----------------

The tree builder runs on the five gated nets, the gated ``clk_obs`` net and the net below the
``clk_ring`` entry buffer only, with BUFx4, BUFx8 and BUFx12f, clusters of up to 30 sinks within
50 um and no dummy loads. It left some clusters of 30 sinks over 70 to 80 um, whose clock pins
reached 64 to 71 ps at SS once routed. The clock stage therefore checks every leaf on the placement
estimate at SS. A leaf whose clock pins see more than 45 ps takes the next larger buffer, and a
BUFx16f leaf still over it is split: a second buffer fed from the same branch takes the half of the
sinks beyond the median along the longer side of their spread. The 45 ps come from the routed wires
of c6c8cdc, where a leaf read up to 1.28 times its placement estimate, against the 58 ps that the
ECO stage allows the routed clock pins at SS (sign-off allows 60 ps at TT). The ECO stage still
splits any leaf over 58 ps, but in the closure run it split none (runs: Closure run).

The 18 SRAM clock pins are taken off their nets before the tree builder runs. Afterwards each pin
gets a buffer of its own, of the leaf buffer's size and fed from the leaf buffer's branch, beside
the leaf buffer nearest to the pin. The macro so sees the delay of the leaf level without loading a
leaf.

The trees are balanced against each other by BUFx2 pads. Each tree is padded at its root, one
buffer at a time, towards the mean arrival of the slowest tree. Leaf buffers whose sinks still
arrive more than 60 ps before the latest sink are padded in the same way. The controller leg's
enable flop, which is clocked from the trunk, is padded up to the domain's mean. Each step is
measured after the wires are estimated again. Measured on the estimates from before the pad, the
second pad of the ungated ``clk_obs`` branch read as a negative step, so that branch stopped one
buffer short and arrived about 60 ps before the gated flops.

``clk_obs`` enters at the top edge. An entry buffer below the port drives the obs gate, placed at
the centre of its flops, and the four ungated synchroniser flops, which are padded up to the mean
of the gated branch.

``clk_ring`` enters on the right edge into a BUFx12f entry buffer beside the port, and its tree
hangs from that buffer. The tree builder moves the entry buffer to the root of the tree, so the
stage puts it back at the port afterwards. Before, the port drove about 110 um of wire to the root
buffer, with 192.5 ps of slew at that input at SS.

Gate enables
------------

Each regional gate's enable is a flop of the slot sequencer in the controller that drives ENA with
no logic between, and the controller leg's gate takes the enable flop that ``rst_core_n`` sets.
The ICG's setup and hold arcs on ENA are checked against its CLK pin, which is the leg's trunk-tap
clock, so the early clock of the specification is the one that the check sees. The ``clk_obs``
gate takes its enable from the synchronised flop ``gate_en_obs_sync``. The checks were measured on the closure run's
routed database in the functional mode with ``scripts/gate_report.tcl`` (``make gate-report``, one
session for each corner, with the extracted SPEF). The gate report traces every start point
behind ENA through any logic and fails when one is not a register.

.. list-table:: Gate enables and their gating checks (ps), closure database
   :header-rows: 1

   * - gate
     - enable register
     - cell
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``u_gate_tbl``
     - ``u_controller.u_slot_sequencer.gate_tbl_q``
     - SDFHx1
     - 531.3
     - 293.2
     - 683.6
     - 170.8
   * - ``u_gate_mod``
     - ``u_controller.u_slot_sequencer.gate_mod_q``
     - SDFHx1
     - 584.2
     - 251.8
     - 716.3
     - 150.3
   * - ``u_gate_cap``
     - ``u_controller.u_slot_sequencer.gate_cap_q``
     - SDFHx1
     - 563.3
     - 269.4
     - 706.6
     - 156.0
   * - ``u_gate_adp``
     - ``u_controller.u_slot_sequencer.gate_adp_q``
     - SDFHx1
     - 558.7
     - 274.5
     - 698.5
     - 162.7
   * - ``u_gate_ctl``
     - ``u_ctl_leg_enable.enable_q``
     - DFFASRHQNx1
     - 590.5
     - 246.6
     - 731.6
     - 137.2
   * - ``u_gate_obs``
     - ``gate_en_obs_sync``
     - DFFASRHQNx1
     - 3508.2
     - 167.5
     - 3609.3
     - 90.8

Every enable meets setup by more than half a period at SS. The least hold slack is that of the
``clk_obs`` gate, 90.8 ps at FF.

Measured arrivals
-----------------

The final routed database of the closure run was measured with the project's clock report
(``make clock-report``), one session for each corner and mode, on the extracted wires read back
from the SPEF (runs: Closure run). The figures are late rising arrivals from the port, with the 5%
derate of the constraints. Both modes gave the same figures, since the gates are open in either.

.. list-table:: Gate output arrivals (ps)
   :header-rows: 1

   * - gate
     - SS
     - FF
   * - ``u_gate_tbl``
     - 127.4
     - 86.0
   * - ``u_gate_mod``
     - 128.0
     - 87.1
   * - ``u_gate_cap``
     - 128.8
     - 92.4
   * - ``u_gate_adp``
     - 124.6
     - 83.6
   * - ``u_gate_ctl``
     - 124.3
     - 84.8
   * - spread of the four regional gates
     - 4.2
     - 8.8
   * - spread of the five
     - 4.5
     - 8.8

.. list-table:: Clock pins below each gate (ps)
   :header-rows: 1

   * - branch
     - pins
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
   * - tbl
     - 1,637
     - 252.8
     - 286.4
     - 166.5
     - 194.4
   * - mod
     - 6,402
     - 247.7
     - 283.0
     - 165.0
     - 195.0
   * - cap
     - 294
     - 254.4
     - 290.5
     - 170.7
     - 196.6
   * - adp
     - 3,135
     - 240.1
     - 277.6
     - 158.8
     - 188.4
   * - ctl
     - 288
     - 261.3
     - 282.8
     - 170.6
     - 189.0
   * - controller leg's enable flop
     - 1
     - 263.2
     - 263.2
     - 167.6
     - 167.6
   * - ``clk_obs`` gated
     - 100
     - 113.1
     - 138.1
     - 71.3
     - 95.0
   * - ``clk_obs`` ungated
     - 4
     - 135.1
     - 135.5
     - 82.8
     - 83.2

.. list-table:: Against the targets
   :header-rows: 1

   * - figure
     - target
     - SS
     - FF
   * - regional gate output spread
     - 25 ps
     - 4.2
     - 8.8
   * - ``clk_core`` insertion, every flop and macro pin
     - 350 ps
     - 290.5
     - 196.6
   * - ``clk_core`` skew, gated and ungated
     - 80 ps
     - 50.3
     - 37.8
   * - ``clk_obs`` insertion
     - 350 ps
     - 138.1
     - 95.0
   * - ``clk_obs`` skew
     - 80 ps
     - 25.0
     - 23.7

The SRAM views are typical-only, so the figures at the macro clock pins are estimates. The 442 leaf
buffers drive their clock pins at 49.1 ps at SS and 42.9 ps at FF at worst, and sign-off reads
44.8 ps at TT against its 60 ps. The ungated ``clk_obs`` branch now arrives within the gated
branch's spread. The steepest clock slew is 127.6 ps at SS, at the input of the ``clk_ring`` root
buffer, which the entry buffer at the port drives over about 110 um. The constraints set no clock
slew limit there.
