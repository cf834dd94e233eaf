Third full pass
===============

The third run of every stage from an empty build folder to GDS, hand-off views, the sign-off command and the
project's own checks, on a worktree of this repository with its own build folder, at eight threads (``make -f
flow/flow.mk signoff``). It carries the fixes of the second pass's failure classes: synthesis that keeps the
registers' RTL names (``runs/equivalence.rst``), the fixed outline and a power grid with no stack in a band
(``runs/power_grid.rst``), the flow's own constraints with the test ports free, the ``scan_en`` tree rebuilt by
clusters after the gates are cloned, the chains restitched by leaf (``runs/scan_restitch.rst``), a second
repair of the ``scan_en`` tree and gate enables at global route, and three ECO rounds.

The pass was started at ``2137340`` and the scripts of later stages were committed before each stage began, so
that the build matches the commit named below stage by stage. Where a stage was stopped and started again on a
later commit, the table says so. The first start of placement was stopped because timing-driven placement read
-4 ns on the ``scan_en`` tree at the functional period (the flow's constraints then gave ``scan_en`` one
functional cycle), and the first two starts of the tree stage were stopped on the ``scan_en`` rebuild, which
kept placement's split roots and then found no port buffer.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What the tool printed
   * - Synthesis, floorplan
     - 96,749 cells with the SRAMs; die 235.980 x 158.760 um, 51.8% at start; 17,134 scan flops, 162
       synchronizer flops kept; 9,680 supply shapes copied into the bands
   * - Placement (13 minutes)
     - WNS +12.5 ps, TNS 0 (SS, ideal clocks)
   * - Clock tree
     - 1,817 gate clones, 1,051 leaf buffers, 12 SRAM buffers at their clock pins; ``scan_en`` tree: 549 buffers
       taken out, 754 BUFx4f, 64 BUFx8 and 8 BUFx12f built; 95 buffer copies on heavy tree nets; 406 delay
       buffers; 4,183 of 17,134 scan hops between leaves; setup -61.0 ps before repair, +5.5 ps after; 3,595
       hold endpoints, 6,915 hold buffers; after legalization setup -15.6 ps, 28 trunk cells under a band
   * - Global and detailed routing
     - global route 27.75% used, no overflow, WNS -39.3 ps; repair: 5 slew nets, then 1,164 nets of the
       ``scan_en`` tree and gate enables repaired again at 50 ps of margin (301 buffers in 86 nets), no hold
       endpoint; after it WNS -2.6 ps, TNS -3.7 ps; trunk guides M6 6,961 um and M7 7,122 um; detailed route
       30,601, 4,154, 2,676, 62, 11, 10, 10 and 0 violations in 23 minutes
   * - ECO, first round
     - extracted before: setup -47.1 ps (``u_window/select_index``), hold +16.4 ps (SS) and +5.0 ps (FF), 32
       slew violations; 2 slew buffers, 87 cells resized, 64 hold buffers; detailed route in three sessions
       (``DRT-1231`` twice, 206 and then 743 nets cleared); extracted after: setup +4.7 ps, hold +29.0 ps (SS)
       and +12.0 ps (FF), 17 pins over the slew limit in ``u_csr``
   * - ECO, second round
     - repair_design found the one net and changed nothing (no wire model on SPEF); 1 hold buffer; figures as
       after the first round
   * - ECO, third round (drive sizing)
     - 39 pins over 300 ps at its start; ``u_csr/place5059`` from BUFx10 to BUFx24 in three steps, two other
       drivers one step up; 26 pins still over 300 ps, and after the route 9 pins of ``u_csr/net5059`` over
       the 320 ps limit (324.3 ps at FF)
   * - Fill, GDS, views
     - 434,149 fillers; views read back with no failure

Sign-off of the pass
--------------------

The run of ``signoff run signoff/rfs.toml --record`` ended ``SIGNOFF FAIL rfs (not signed off): 22 passed;
failed: rtl, grid, drc, slack, electrical; open: ir``. Of the failures, rtl, grid, drc and slack failed only
because the pending list still held their second-pass rows, under which nothing failed any more:

.. code-block:: text

   FAIL  rtl          7 of 9 items passed, 1314 s
           fail pending/registers: nothing fails under the pending row rfs:rtl:registers: remove the row
           note: not a full proof: 4 of 53668 compare points rest on 20000 random cycles
   FAIL  drc          3 of 4 items passed, 1313 s
           fail pending/rule/M6.W.2: nothing fails under the pending row rfs:drc:rule/M6.W.2: remove the row
           note: 29044 markers lie in 17 rules that stock blocks break too, and are not judged
   FAIL  electrical   11 of 14 items passed, 579 s
           fail slew/func/FF: 9 pins over; worst u_csr/_11398_/B2 0.3243 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed, 1048 s
           fail drop/VDD: 3.6641 % (at most 3), 25.6 mV at u_tag_store/g_bank[1].u_tag_ram.u_ram (64.816, 89.664)
           fail drop/VSS: 3.641 % (at most 3), 25.5 mV at u_tag_store/g_bank[3].u_tag_ram.u_ram (64.816, 76.704)

Slack at sign-off: setup +8.5 ps at SS, hold +26.4 ps (SS) and +12.0 ps (FF) in the functional mode, and
+24.6, +18.4 and +12.0 ps of hold at SS, TT and FF in the shift mode. Power on the workload 102.3 mW at TT.

Own checks (started from ``flow/flow.mk``, which lacks the top Makefile's shell and floorplan target, so the
SLVT and floorplan targets stopped in make; both were run again in the repeat below):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through 16 chains
     - pass, 17,134 scan flops
   * - Four-state reset simulation
     - pass
   * - Rule audit
     - fail: trunk wire below M6 739.41 um on 331 ``clk`` nets and 7.26 um on 7 ``pclk`` nets; padding 0 of
       33,133; 0 M7 shapes in the bands
   * - Clock report, SS / FF
     - insertion 243.3 to 296.3 ps, skew 53.0 ps / 144.4 to 179.2 ps, skew 34.8 ps (both modes)
   * - SLVT share
     - 10.97% (11,740 of 107,000)

The drive round again
---------------------

The 9 slew pins hung on one net, whose driver the round had already taken to BUFx24. The round was given a
split of such a buffer's far loads onto a copy (``7f63ce2``) and run again on a copy of the build from the
second ECO round on, with the stages before it unchanged by their content stamps:

.. code-block:: text

   ECO: u_csr/place5059 BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   ECO: 32 of 63 loads of u_csr/net5059 moved to u_csr/place5059_split
   ECO: after sizing step 4, 0 pins over 300 ps of slew

The views were written again and read back with no failure. ``signoff run signoff/rfs.toml --record``, run
at ``470932b`` with the pending list holding only the IR drop, ended ``SIGNOFF OPEN rfs (not signed off): 27
passed; open: ir``: slack, electrical, rtl, grid and drc all pass. Setup +8.5 ps at SS; hold +26.8 ps (SS) and
+12.0 ps (FF) in the functional mode and +25.0 ps (SS) and +11.4 ps (FF) in the shift mode; IR drop 3.66% on VDD
and 3.64% on VSS, as before. ``make own-checks`` from the top Makefile: scan shift, four-state reset, clock
report, SLVT share (10.97%) and floorplan check (0 misses) pass; the rule audit fails on trunk wire below M6
(739.41 um on 331 ``clk`` nets, 7.26 um on 7 ``pclk`` nets).

The run of ``signoff run --release`` on the same build is recorded in ``runs/release_1_0.rst``.

Not done in this pass: the trunk fixes of ``runs/trunk_audit.rst``, and a grid with more cuts or straps for
the IR drop, which needs a new floorplan and a full pass.
