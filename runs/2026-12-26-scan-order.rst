Scan order by clock leaf and hold repair with delay cells
=========================================================

Commit: the one that adds this record. Placement of f031ea6 (1.1's function in the sources, no
local clock gates), clock stage and shift-mode hold session run with OpenROAD directly on copies,
then a global route (route.tcl cut before detailed routing, 6 threads), ``scripts/hold_buffers.py``,
the clock report at SS and FF and the scan shift simulation on a netlist written from the clock
stage. d0 is the clock stage of 1.1, d5 this change. The 1.2 RTL with its local gates was not run
with it, and nothing was routed in detail.

Cause
-----

The placement stage stitched the chains in stripes, so about half the links (6,280 of 12,045 on
1.0's tree) joined flops on different leaves, and with the 5% derate on the unshared clock path
3,555 of them read under the 15 ps repair margin at FF. At the macros the model holds every input
for 50 ps, and each macro clock buffer sat at the pin, fed over a long wire: on table 3 the
launching flop clocked at 155.2 ps and the macro at 206.4 ps at FF (-41.3 ps), so BUFx2 cells went
in two or three in series.

Fix
---

- ``flow/scan_order.tcl`` stitches the 16 chains again after the tree is balanced and before
  timing repair: leaves depth first from each clock port, the later branch first (early FF
  arrivals), each chain from the latest arrival down, cut to equal lengths with its ports kept.
- Hold repair in the clock stage and the shift-mode session may use HB1xp67 to HB4xp67 (about 40 ps
  at FF for one HB4 against 15 ps for a BUFx2); dont_use is set again afterwards.
- Each macro clock pin is driven by a BUFx12f feed beside the parent of the nearest leaf.
- ``clk_ring`` gets repeaters every 60 um or less from the entry to the root, and its branch buffers
  are sized or split to the 45 ps leaf goal.

::

   clk_ring root: 177 um from the entry, 2 repeaters, worst slew in the tree 87.1 ps
   scan: chain 0 has 839 flops on 34 leaves
   scan: links 35734 um before the new order, 38770 um after
   [INFO RSZ-0046] Found 1199 endpoints with hold violations.
   clk_ring tree: worst slew 58.9 ps at SS

.. list-table:: Clock stage and global route, f031ea6 placement
   :header-rows: 1

   * - figure
     - d0 (1.1's clock stage)
     - d5 (this change)
   * - hold buffers, all classes
     - 6,306 (BUFx2)
     - 1,236 (HB4xp67)
   * - SRAM inputs, scan inputs
     - 928, 4,451
     - 265, 697
   * - other flop inputs, more than one class
     - 321, 606
     - 144, 130
   * - func setup WNS at SS, clock stage and global route
     - -24.2, -46.4
     - -25.8, -47.6
   * - func and shift hold at FF, clock stage
     - 14.5, 15.0
     - 15.0, 15.0
   * - clk_core insertion and skew, SS
     - 316.7, 60.2
     - 303.0, 53.9
   * - clk_core insertion and skew, FF
     - 221.2, 50.2
     - 212.7, 43.7
   * - clk_obs insertion and skew, SS
     - 155.2, 32.3
     - 171.1, 23.4
   * - worst clk_ring slew at SS (estimate)
     - 148.4
     - 59.3
   * - chain lengths
     - 839 x 13, 830, 94, 231
     - 838 to 839 x 14, 94, 231
   * - scan link length
     - 35,733 um
     - 38,770 um
   * - scan shift simulation
     - 16 of 16
     - 16 of 16, 12,062 flops

Missed and unchecked
--------------------

- Scan inputs take 697 buffers against the 400 target. Only 15 links between leaves fail; 499
  links inside one leaf sit under the 15 ps margin after setup repair (median shortfall 2.4 ps,
  largest 8.1 ps). Strict arrival order inside a leaf gave 275 failing links but 61 mm of scan wire;
  two other orders were worse. The shift session adds 168 buffers for links that legalisation pulls
  just under 15 ps.
- The macro clocks no longer arrive late, but covering the model's 50 ps hold would need them 25 to
  35 ps ahead of their launching flops, about 85 ps of skew against the 80 ps limit, so 265 buffers
  stay on SRAM inputs.
- The clk_ring figure is a placement estimate at 59.3 ps and may pass 60 ps once routed.
- In the shift mode at FF the global-route SPEF reads +3.8 ps at ``scan_in[5]`` to the first SI of
  chain 5, which now starts at its latest leaf; the routed shift ECO is expected to repair it.
- The setup WNS of both runs comes from this placement, not from the change. Detailed routing, the
  ECO stages, routed hold, sign-off and the LEF were not run.
