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
