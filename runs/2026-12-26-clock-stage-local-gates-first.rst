First clock stage with the local gates
======================================

Commit: 1fa1208 (the 1.2 RTL with its 50 local clock gates, the clock stage of 1.1), from the
placement of that RTL (``make place``, 64,198 cells after synthesis, 46% of the frozen outline, WNS
-0.6 ps on ideal clocks). ``make finish`` stopped in the shift-mode hold session.

The clock stage builds trees on the five regional gate outputs, ``clk_obs`` and ``clk_ring``
only. The local gates stood on the regional nets as ordinary sinks and drove their banks of 16 to
192 flops with no tree below them::

   tree tbl: gate output 152.8 ps, sinks 289.8 to 336.6 ps
   tree adp: gate output 158.5 ps, sinks 269.0 to 303.3 ps
   [INFO RSZ-0046] Found 5482 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 971 hold buffers.

The shift-mode session then found SI pins behind the local gates far later than their launching
flops and ran into the buffer limit::

   0 | 0 | 0 | 0 | +0.0% | -473.674 | -91412.336 | u_predistorter.history[0][31]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 3986 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

This is review finding T1 as built: a local gate needs a tree of its own below it and a clock pin
joined high enough in its region's tree that its flops arrive with the rest. The clock stage is
being changed for that (Register bank clock gates in the plan). No later stage, clock report or
power figure was made on this run.
