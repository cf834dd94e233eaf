Fifth full pass
===============

The fifth run of every stage carries the fourth attempt at the clock trunk (Trunk wire below M6, fourth
attempt): trunk cells spaced and made FIRM in the tree stage, the trunk routed alone with windows around its
pins, up to three repair passes for trunk nets that still have wire below M6, and the trunk held through the
full route and every ECO route. It was started as ``make signoff`` from a clean checkout of cdba79f with an
empty build folder, at eight threads. The first ECO round stopped on ``RSZ-0074`` in setup repair. The ECO
scripts were then changed to repeat setup repair without buffering when rebuffering stops that way (a change
made outside the project's history; the same repetition is on main since 1c49b35, as a fallback that the log
names), and ``make signoff`` was run again in the same checkout and build folder, where every stage
up to routing was found unchanged by its content stamp.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What the tool printed
   * - Synthesis, floorplan, placement (12 minutes)
     - the fourth pass's figures: WNS +6.5 ps, TNS 0 after repair (SS, ideal clocks)
   * - Clock tree (10 minutes)
     - first spacing: 3,986 trunk cells, 2,618 moved (15.5 mm in all, at most 30.0 um); 1,665 delay buffers;
       second spacing: 5,651 trunk cells, 1,750 moved; 941 hold buffers; setup -3.0 ps after legalization;
       no trunk cell under a band
   * - Global and detailed routing (59 minutes)
     - global route WNS -36.0 ps, after repair -11.6 ps; trunk guides M6 25,552 um and M7 8,481 um; trunk pass
       0 violations; repair passes on 153, 25 and 2 nets, none left; full route 0 violations, trunk unchanged
   * - ECO, first round
     - extracted before: setup -30.9 ps, hold +7.3 ps (SS) and -2.7 ps (FF); rebuffering stopped on
       ``RSZ-0074``, setup repair without buffering resized 37 cells (31 to a faster threshold), setup +0.6 ps
       by its reading; 1 hold buffer; the detailed route stopped once on a pin without access point
       (DRT-1231), then routed with 0 violations and the trunk unchanged
   * - ECO, second round
     - extracted: setup +0.8 ps, hold +25.1 ps (SS) and +8.2 ps (FF); nothing to repair
   * - ECO, third round (drive sizing)
     - 2 cells resized and 1 net split; 19 pins left over 300 ps of slew; 0 violations, trunk unchanged
   * - ECO, fourth round (setup margin)
     - extracted: setup +1.6 ps; 4 cells resized (3 to a faster threshold), 5 hold buffers
   * - Fill, GDS, views
     - views read back with no failure

Sign-off of the pass
--------------------

``signoff run signoff/rfs.toml --record``, run by ``make signoff`` after that change, fails one check (check lines in
``runs/signoff_full_pass5.txt``):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 2234 s
           fail slew/func/TT: 60.922 ps (at most 60), u_csr/g_slot[7].width_m1[6]$_DFF_P_/CLK; 3 of 17296 pins over
           fail slew/shift/TT: 60.922 ps (at most 60), u_csr/g_slot[7].width_m1[6]$_DFF_P_/CLK; 3 of 17296 pins over

The run ended ``SIGNOFF FAIL rfs (not signed off): 27 passed; failed: clocks``. Slack, electrical, IR drop, DRC,
LVS and every other check pass. The figures it wrote, beside release 1.1's (``runs/signoff.csv`` keeps release
1.1's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Fifth pass
   * - Setup slack
     - +7.4 ps
     - +3.9 ps
   * - Hold slack
     - +12.0 ps
     - +9.4 ps
   * - Cell area
     - 15,350.5 um2
     - 15,482.8 um2
   * - Wire length
     - 747,010 um
     - 785,531 um
   * - Power on the workload
     - 103.1 mW
     - 105.9 mW
 The three pins are register clock pins behind leaf gates of the spaced tree, and the ECO rounds did not
repair them. Release 1.1 read 41.6 ps at the same check.

Own checks (``make own-checks``, run beside the sign-off run on the same database):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through 16 chains
     - pass, 17,134 scan flops
   * - Four-state reset simulation
     - pass
   * - Rule audit
     - pass: trunk wire below M6 0.00 um on ``clk`` and ``pclk``; padding 0 of 33,377; 0 M7 shapes in the bands
   * - Trunk spacing (tree stage)
     - pass: closest cells of one net 1.080 um apart, no touching allowances, no trunk pin beside an M5 strap
   * - Clock report, SS / FF
     - insertion 261.4 to 328.3 ps, skew 67.0 ps / 152.8 to 193.1 ps, skew 40.3 ps (both modes)
   * - SLVT share
     - 10.69% (11,657 of 109,073)
   * - Floorplan check
     - 0 misses

The routed layout of the pass is ``runs/layout_routed_pass5.png`` (``make layout-routed`` on its final database).

The pass is not signed off, so release 1.1 stays the released database and the flow is back at its scripts.
