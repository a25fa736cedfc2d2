Clock trunk
===========

``clk_core`` reaches about 11,760 flop and macro clock pins through a trunk that we place by script
and five gates, one for each region and one for the controller. Ordinary tree synthesis runs only
below the gates. The clock structure is built by the clock tree stage of the flow, and our clock
report measures it against the targets of the specification.

Entry and trunk
---------------

The port is on the bottom edge at x = 171.66 um, just left of the keep-out. We place every trunk
cell at a computed point and legalise it afterwards.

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

The tree builder runs on the five gated nets, the gated ``clk_obs`` net and ``clk_ring`` only, with
BUFx4, BUFx8 and BUFx12f, clusters of up to 30 sinks within 50 um and no dummy loads. The timing ECO
stage splits a leaf whose clock pins see more than 58 ps at SS: a second buffer takes the far half of
its sinks and both take the next larger size, which keeps the pins within the 60 ps that sign-off
allows at the typical corner. The tree builder left some clusters of 30 sinks over 70 to 80 um. The 18 SRAM
clock pins are taken off their nets before it runs. Afterwards each pin gets a buffer of its own,
of the leaf buffer's size and fed from the leaf buffer's branch, beside the leaf buffer nearest to
the pin. The macro so sees the delay of the leaf level without loading a leaf.

The trees are balanced against each other by BUFx2 pads. Each tree is padded at its root, one
buffer at a time, towards the mean arrival of the slowest tree. Leaf buffers whose sinks still
arrive more than 60 ps before the latest sink are padded in the same way. The controller leg's
enable flop, which is clocked from the trunk, is padded up to the domain's mean.

``clk_obs`` enters at the top edge. An entry buffer below the port drives the obs gate, placed at
the centre of its flops, and the four ungated synchroniser flops, which are padded up to the mean
of the gated branch.

Measured arrivals
-----------------

We measured the database after the tree and its timing repair with our clock report, at the slow
and the fast corner, from placement estimates of the wires. The figures are late rising arrivals
from the port, with the 5% derate of the constraints. Both modes gave the same figures, since the
gates are open in either.

.. list-table:: Gate output arrivals (ps)
   :header-rows: 1

   * - gate
     - SS
     - FF
   * - ``u_gate_tbl``
     - 144.3
     - 97.3
   * - ``u_gate_mod``
     - 144.3
     - 97.2
   * - ``u_gate_cap``
     - 145.3
     - 103.9
   * - ``u_gate_adp``
     - 139.9
     - 94.7
   * - ``u_gate_ctl``
     - 143.5
     - 98.3
   * - spread of the five
     - 5.3
     - 9.2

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
     - 273.8
     - 324.4
     - 176.5
     - 219.8
   * - mod
     - 6,402
     - 266.3
     - 297.3
     - 176.9
     - 200.6
   * - cap
     - 294
     - 270.0
     - 303.9
     - 180.9
     - 210.0
   * - adp
     - 3,135
     - 262.2
     - 305.3
     - 171.4
     - 210.8
   * - ctl
     - 287
     - 287.9
     - 315.9
     - 186.8
     - 209.4
   * - controller leg's enable flop
     - 1
     - 278.2
     - 278.2
     - 178.9
     - 178.9
   * - ``clk_obs`` gated
     - 100
     - 123.6
     - 156.7
     - 77.9
     - 110.2
   * - ``clk_obs`` ungated
     - 4
     - 189.8
     - 193.6
     - 115.3
     - 119.2

.. list-table:: Against the targets
   :header-rows: 1

   * - figure
     - target
     - SS
     - FF
   * - regional gate output spread
     - 25 ps
     - 5.3
     - 9.2
   * - ``clk_core`` insertion, every flop and macro pin
     - 350 ps
     - 324.4
     - 219.8
   * - ``clk_core`` skew, gated and ungated
     - 80 ps
     - 62.1
     - 48.3
   * - ``clk_obs`` insertion
     - 350 ps
     - 193.6
     - 119.2
   * - ``clk_obs`` skew
     - 80 ps
     - 70.0
     - 41.3

These figures rest on estimated wires and on the typical-only SRAM views, so they are estimates
until the report runs on the routed and extracted layout. The ungated ``clk_obs`` branch is
padded past the mean of the gated branch, because the pads stand at one point until legalisation
spreads them out. The steepest clock slew is 160 ps at SS, at the input of the ``clk_ring`` root
buffer, which the port drives over about 110 um. The constraints set no clock slew limit.
