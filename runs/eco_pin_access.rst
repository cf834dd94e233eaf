DRT-1231 in the first ECO round
===============================

The first ECO round's detailed route stopped with DRT-1231 in the fifth and the sixth full pass, each time on a
scan-enable pin in ``u_csr``, and its second session routed the design after destroying the wires around the pin.

.. code-block:: text

   [ERROR DRT-1231] Pin u_csr/g_slot\[13\].luma_base\[16\]$_DFF_P_/SE does not have access point
   ECO route: detailed routing stopped: DRT-1231
   ECO route: session 2

Cause
-----

The pin is the SE pin of an SDFHx1 at (46.656, 25.920) um, on net ``scan_enable_1_58_net``, an M2 bar from
x = 46.867 to 47.885 um. The ECO did not touch its surroundings. The 118 cells within 2 um have the same
masters, places and orientations in the routed input (``5_clock.odb``) and in the placed ECO database
(``6_eco1_placed.odb``), the nearest of the 82 cells that the ECO added or resized is 28.7 um away, the 367 wire
and via shapes within 0.3 um are the same in both, none of them is a trunk net's, and the pin keeps its stored
access point. A route session on the unchanged ``5_clock.odb`` stops on the same pin.

The kept wire of the pin's own net reaches the bar on M2 through a path point exactly on the gcell edge
x = 47.880 um (84 gcells of 0.570 um), and the bar ends 5 nm beyond that edge:

.. code-block:: text

   PATH M2  POINT_EXT 47853 25965  POINT_EXT 47880 25965
   PATH M2  POINT 47880 25965      POINT_EXT 48465 25965

The router's worker to the right of the edge, route box (47880, 23940) to (51870, 27930) as read in a debugger
at the error (``initNet_term`` from ``initNets_searchRepair``), takes in the pin through the wire's end on its
edge while every access point of the pin lies left of it, and stops. Pin access itself reports no pin without
access point. The fifth pass's pin (``u_csr/g_slot\[5\].cr_base\[22\]$_DFF_P_/SE``) has the same shape mirrored,
at the edge x = 72.960 um, and stopped the worker left of it in iteration 2.

Clearing access points is not the cause or the cure: with the pin's stored access point cleared, or every one,
the session still stops, and destroying only this net's wire clears the error. The comment in
``trunk_hold.tcl`` that tied the stop to cleared access points was wrong and is corrected.

Fix
---

``eco_route.tcl`` now scans the kept wires before each session's detailed route, trunk nets left out, and routes
again every net whose wire leaves a pin of the same net at a gcell edge toward the side where the pin ends
within one M2 pitch (36 nm). Both sides are checked, since the two passes failed on opposite sides. The wires
are destroyed within the incremental global route that the retry already used, and the retry sessions stay as
a fallback. The scan takes about 15 s and takes 78 nets on the sixth pass's database (25 of them scan-enable
nets) and 77 on the fifth pass's, more than fail, because it cannot read the access points from Tcl and uses
the pitch in their place.

Runs on the sixth pass's ``6_eco1_placed.odb`` and the fifth pass's, some with every net outside a 6 um window
around the pin made special:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - sixth pass, window, previous script
     - DRT-1231 on the pin, iteration 0
   * - sixth pass, window, pin's access point or every access point cleared
     - DRT-1231 on the pin
   * - sixth pass, window, the net's wire destroyed
     - iterations 0 to 3 pass
   * - sixth pass, window, new script
     - 78 nets routed again, iterations 0 to 5 pass (stopped by hand)
   * - fifth pass, window, previous script
     - DRT-1231 on its pin, iteration 2
   * - fifth pass, window, new script
     - 77 nets routed again, iterations 0 to 5 pass (stopped by hand)
   * - sixth pass, whole design, new script, 4 threads
     - one session, 0 violations, trunk wires unchanged, 19.9 GB at most

.. list-table::
   :header-rows: 1

   * - Sixth pass, first ECO round
     - Previous script, session 2
     - New script, session 1
   * - Sessions
     - 2
     - 1
   * - Violations after iterations 0 to 3
     - 2,052, 93, 53, 0
     - 838, 86, 43, 0
   * - Setup WNS, TNS at SS
     - +0.2 ps, 0.0
     - +0.2 ps, 0.0
   * - Hold WNS, slow and fast
     - +25.4 ps, +11.7 ps
     - +25.4 ps, +11.7 ps

Not done
--------

The change came after the commit at which release 1.2 was built, so release 1.2's ECO rounds used the retry
session. Only session 1 of the first round ran with the new script; the later rounds, finish and sign-off did
not. Why some wires of the same shape pass (a D pin in the fifth pass met an iteration-0 edge with a 4 nm reach
and routed) was not established, nor whether the router can draw such a shape itself within a session, which
the scan, run only at the start of a session, would not see. The retry covers both.
