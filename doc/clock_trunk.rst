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

We measured the final routed database with our clock report (``make clock-report``), one session
for each corner and mode, on the extracted wires read back from the SPEF (runs: Final sign-off
run). The figures are late rising arrivals from the port, with the 5% derate of the constraints.
Both modes gave the same figures, since the gates are open in either.

.. list-table:: Gate output arrivals (ps)
   :header-rows: 1

   * - gate
     - SS
     - FF
   * - ``u_gate_tbl``
     - 128.4
     - 86.5
   * - ``u_gate_mod``
     - 124.8
     - 84.9
   * - ``u_gate_cap``
     - 130.0
     - 94.5
   * - ``u_gate_adp``
     - 123.9
     - 82.9
   * - ``u_gate_ctl``
     - 124.2
     - 84.9
   * - spread of the five
     - 6.1
     - 11.6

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
     - 253.4
     - 289.7
     - 162.1
     - 197.8
   * - mod
     - 6,402
     - 242.6
     - 270.1
     - 161.6
     - 182.8
   * - cap
     - 294
     - 262.0
     - 285.6
     - 179.1
     - 194.3
   * - adp
     - 3,135
     - 235.6
     - 267.2
     - 156.8
     - 178.4
   * - ctl
     - 287
     - 270.2
     - 294.1
     - 176.5
     - 192.5
   * - controller leg's enable flop
     - 1
     - 264.4
     - 264.4
     - 167.9
     - 167.9
   * - ``clk_obs`` gated
     - 100
     - 118.4
     - 142.8
     - 75.7
     - 98.9
   * - ``clk_obs`` ungated
     - 4
     - 67.5
     - 69.4
     - 42.4
     - 44.4

.. list-table:: Against the targets
   :header-rows: 1

   * - figure
     - target
     - SS
     - FF
   * - regional gate output spread
     - 25 ps
     - 6.1
     - 11.6
   * - ``clk_core`` insertion, every flop and macro pin
     - 350 ps
     - 294.1
     - 197.8
   * - ``clk_core`` skew, gated and ungated
     - 80 ps
     - 58.5
     - 41.1
   * - ``clk_obs`` insertion
     - 350 ps
     - 142.8
     - 98.9
   * - ``clk_obs`` skew
     - 80 ps
     - 75.3
     - 56.5

The SRAM views are typical-only, so the figures at the macro clock pins are estimates. The ungated
``clk_obs`` branch arrives about 50 ps before the gated one on the routed wires, where the
placement estimates had it padded up to the gated branch's mean, which leaves 4.7 ps of the skew
target at SS. The steepest clock slew is 192.5 ps at SS, at the input of the ``clk_ring`` root
buffer, which the port drives over about 110 um. The constraints set no clock slew limit, and
sign-off's limit at the register clock pins is met (Final sign-off run).
