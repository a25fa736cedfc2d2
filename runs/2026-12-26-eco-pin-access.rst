Lost pin access in the timing ECO stage
=======================================

Commit: the one that adds this record. Inputs: the 1.0 database before the timing ECO stage
(5_eco_shift.odb, 5_route.spef and the touched-net list of build/dpd_tx, which 1.0's release run
rebuilds byte for byte), copied into a build folder of their own. Every route ran with
``openroad -threads 8``, as make runs the stage, one at a time.

Cause
-----

The ECO stage stopped in its first session on::

   [ERROR DRT-1231] Pin sample_phase\[1\]$_SDFF_PN0_/SE does not have access point

although the round placed nothing within 17 um of the flop. Its two new cells (``hold_eco_118650``
and ``hold_eco_218651``) stand about 106 um away, and legalisation moved only those two. Pin
access itself was complete (``#stdCellPinNoAp = 0``). The flop is an SDFHx4 at (83.214, 122.040) um,
R0, and every access point of its SE pin lies between x 83.457 and 83.781 um.

The routing stage had saved the scan enable wire (net12469, kept by the ECO) in two M2 pieces that
meet at x = 83.790 um, inside the SE pin::

   POINT_EXT [83781,122121,0] -> [83790,122121]
   POINT_EXT [83790,122121,0] -> [84321,122121]

83.790 um is 21 times 3.99 um, the edge of one of the router's windows of seven 0.57 um gcells. The
router saves wires in pieces that meet on its window edges, and the ECO's first routing pass uses
the same windows. The window that starts at the joint finds the pin at the end of a wire but none
of its access points, and stops. We did not read the router's source, and that the window past the
joint is the one that stops rests on three cases. The database saved just before detailed routing
repeats the stop when routed alone. The same database with the two pieces rewritten as one wire of
the same extent, all other geometry unchanged, routes with 72 violations after iteration 0 and none
after iteration 1.

The whole database holds 56 joints inside a pin of their own net, in 54 nets, all on M2, none at
an access point or a via. Three lie on a window edge. Only net12469 has every access point on one
side of its joint. The other two (net12336 at x 35.910 um and net12451 at x 199.500 um) have access
points on the far side and did not stop.

Fix
---

Before the old wires are destroyed, ``flow/eco.tcl`` decodes every kept wire and looks for points
where two segment ends meet on one layer with no via. A net with such a point inside one of its own
pin shapes is routed again, and the log names the net, the pin and the point. A wire with branches
stops the search with an error rather than passing unread. The search takes about 30 s. The
record-and-retry path stays as a fallback.

.. list-table:: Timing ECO stage on the 1.0 inputs
   :header-rows: 1

   * -
     - before (make, build/dpd_tx)
     - after (this change)
   * - sessions
     - 2 (DRT-1231, then the retry)
     - 1, no access record written
   * - nets routed again
     - 41, then 216
     - 95 (41 and the 54 with joints)
   * - violations, iterations 0 to 3
     - 515, 36, 8, 0
     - 370, 61, 15, 0
   * - cells
     - two hold buffers
     - the same 91,284 instances, places and masters
   * - wire length, vias
     - 394,358 um, 811,245
     - 394,355 um, 811,263
   * - worst setup, hold after the stage
     - 27.95 ps, 10.52 ps
     - 27.96 ps, 10.52 ps

The stage ran twice with the final script and gave identical results, about 17 minutes each. The
finish stage and the sign-off command were not run on this database, and only this build's
database was examined.
