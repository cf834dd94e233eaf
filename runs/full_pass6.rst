Sixth full pass
===============

The sixth run of every stage carries the fifth attempt at the clock trunk (Trunk wire below M6, fifth attempt):
the leaf-keeping spacing, the tree stage's clock budgets, grouped repair passes, the trunk held through every
later route, and the clock ECO stage, all under ``SPACED_TRUNK = 1`` with ``TRUNK_CROSS_NET = 0``. It ran as
``make signoff SPACED_TRUNK=1`` in a checkout of 99161eb, with a build folder that held the fifth pass's
synthesis, floorplan and placement (their stamps unchanged), at eight threads.

The checkout was moved forward while the pass ran, each time before the stage that reads the changed file:

- to b2deb62 (ten repair passes; the clock ECO repairs any trunk net left below M6) during the tree stage. The
  make process was restarted as the route stage began, so that it read the new ``flow.mk``; a route session of
  the first make process ran on for six minutes beside the new one, writing the same global-route databases,
  and was then stopped.
- to 92f444d (the repair pass detaches routed nets while they are special) while the route stage's first
  session ran. Its repair passes started later and read the new ``route.tcl``; no net had wires in them, so the
  change did nothing there.

The route stage's stamp therefore records b2deb62's ``route.tcl``, and a later ``make`` at 92f444d would run the
stage again. This is not the clean-checkout run that a release needs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What the tool printed
   * - Clock tree (10 minutes)
     - spacing: 3,986 trunk cells, 2,530 moved; leaves 1,887 of 3,343 moved, mean 1.06 um, 90th percentile
       1.89 um, largest 8.86 um; tree buffers mean 3.79 um; 10 leaves sized up; 279 delay buffers in five rounds,
       each spaced before the next; 348 leaves and delay buffers nearer than 1 um to their nets' cells with pin
       windows apart, 3 crowded; 5,509 hold buffers (``RSZ-0032`` printed 1,102); setup -10.9 ps after
       legalization
   * - Clock budgets, placement estimates
     - TT clock-pin slew 38.1 ps; SS insertion 299.2 ps, skew 41.0 ps; SS setup -32.0 ps (SS alone)
   * - Global and detailed routing (67 minutes)
     - global route WNS -30.4 ps, after repair -5.3 ps; trunk guides M6 10,151 um and M7 8,023 um; trunk pass
       0 violations, 104 nets with 127.09 um below M6; repair passes left 66, 38, 18, 6, 2, 1 and 0 nets
       (seven of ten used); full route 0 violations, trunk unchanged
   * - Clock ECO
     - extracted: TT clock-pin slew 40.4 ps, SS insertion 290.7 ps, skew 45.4 ps, setup -25.1 ps; every leaf
       within its budgets; no trunk net below M6; rule audit pass
   * - ECO, first round
     - extracted before: setup -25.1 ps, hold +6.8 ps (SS) and -3.1 ps (FF), 27 slew violations; setup repair
       with buffering (4 buffers, 31 cells resized) took it to +1.7 ps by its reading, without the fallback;
       46 hold buffers; 225 nets on added or resized cells, all routed again; the detailed route stopped once
       on a pin without access point (``DRT-1231``), then routed with 0 violations and the trunk unchanged
   * - ECO, second round
     - extracted: setup +0.2 ps, hold +25.4 ps (SS) and +11.7 ps (FF); nothing to repair
   * - ECO, third round (drive sizing)
     - one driver sized three steps and its net split, 0 pins left over 300 ps of slew; 0 violations
   * - ECO, fourth round (setup margin)
     - 3 cells to a faster threshold, 2 hold buffers; extracted after: setup +12.9 ps; 0 violations, trunk
       unchanged
   * - Fill, GDS, views
     - see below

The views were read back with no failure. A ``make layout-routed`` call made afterwards without
``SPACED_TRUNK=1`` (whose default was still 0) found the tree stage's settings changed and started it again;
it was stopped within minutes, but it had removed the tree stage's stamp and written over ``4_1_tree.odb``.
``4_cts.odb`` and every later database are the pass's own.

Sign-off of the pass
--------------------

``signoff run signoff/rfs.toml --record``, run by ``make signoff``, ended
``SIGNOFF PASS rfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` (check lines
in ``runs/signoff_full_pass6.txt``). The own checks were run on the same final database beside it
(``make own-checks`` with its own output folder) and all passed. The trunk spacing check on the pass's
``4_cts.odb`` fails on three pairs of pins of one net whose windows meet, the three crowded leaves; the trunk
pass and its repairs cleared them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (fourth pass)
     - Fifth pass
     - Sixth pass
   * - Setup, SS, func (sign-off)
     - +7.4 ps
     - +3.9 ps
     - +12.9 ps
   * - Hold, FF (sign-off)
     - +12.0 ps
     - +9.4 ps
     - +12.1 ps
   * - Clock-pin slew, TT (sign-off)
     - 41.6 ps
     - 60.9 ps (fail)
     - 40.4 ps
   * - ``clk`` insertion delay, SS (own clock report)
     - 245.0 to 287.2 ps
     - 261.4 to 328.3 ps
     - 245.3 to 290.7 ps
   * - ``clk`` skew, SS (own clock report)
     - 42.2 ps
     - 67.0 ps
     - 45.4 ps
   * - Port register skew, SS (sign-off)
     - 20.7 ps
     -
     - 23.5 ps
   * - Trunk wire below M6 (rule audit)
     - 253.5 um on 170 nets
     - 0.00 um
     - 0.00 um
   * - Delay buffers in the tree
     - 480
     - 1,665
     - 279
   * - Cell area
     - 15,350.5 um2
     - 15,482.8 um2
     - 15,336 um2
   * - Power on the workload, TT
     - 103.1 mW
     - 105.9 mW
     - 103.26 mW
   * - SLVT share (own check)
     - 10.82%
     - 10.69%
     - 10.87% (11,653 of 107,184)
   * - Static IR drop, VDD and VSS
     - 1.55%, 1.42%
     - 
     - 1.55%, 1.42%

Figures worse than release 1.1's: power is 0.16 mW higher and the SLVT share 0.05 points higher, and their
cause was not read (the ECO rounds moved 29 cells to a faster threshold). Skew is 3.2 ps and insertion delay
3.5 ps higher. The spaced tree adds the delay buffers and moves tree buffers by 3.79 um on average, which is the
likely cause; it was not measured apart. Both keep the margins of the clock budgets.

Not done in this pass: the clean-checkout run and ``signoff run --release`` that make it release 1.2, and the two
further DRC draws on the release database. They were made afterwards from de5a2b8 (``runs/release_1_2.rst``).
