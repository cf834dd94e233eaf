Second full pass
================

The second run of every stage from an empty build folder to GDS, hand-off views, the sign-off command and the
project's own checks (``make signoff``, eight threads), on the commit that the README names for it. It carries
three fixes found by the first full pass (``runs/full_pass.rst``):

- Floorplan: the tag cluster ends one halo west of the reserved band centred at 5W/16, at the plan's 50 to
  66 um. In the first pass the two east tag banks lay wholly under that band, so their M5 straps, whose stacks
  to M8 are kept out of the bands, reached no grid (checks grid, macros, lvs and ir).
- Clock tree: leaf gates are ICGx2, and a tree net over 35 fF of pins and estimated wire is cut with a copy of its
  buffer for each further part. In the first pass 877 of 17,317 clock pins were over the 60 ps clock-pin slew that
  sign-off allows at the typical corner (83.1 ps at worst).
- ECO, fill and structure listings: the ECO routes in sessions of its own and clears around pins without access
  point; fillers of both threshold voltages; the constant outputs and unread inputs that the interface
  specification makes so are listed with their reasons.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Log closed (UTC)
     - What the tool printed
   * - Synthesis, floorplan, placement
     - 23:47
     - 97,671 cells; tag banks at x = 49.680 and 61.776 um; placed WNS +9.4 ps (SS, ideal clocks)
   * - Clock tree
     - 00:08
     - 1,998 gate clones (ICGx2), 1,077 leaf buffers, 12 SRAM buffers; 303 tree buffers on ``clk``, 17 on
       ``pclk``; 110 buffer copies on heavy tree nets (98, then 12); 611 delay buffers in four rounds
       (444, 105, 39, 23 leaves); setup -55.5 ps before repair, +18.1 ps after; 10,664 hold endpoints,
       11,997 hold buffers, ``RSZ-0064``; after legalization setup -3.4 ps, 96 trunk cells under a band
   * - Global and detailed routing
     - 00:58
     - global route 28.40% used, no overflow, WNS -30.4 ps; repair: 21 slew nets, 20 setup endpoints, 581 hold
       endpoints (788 buffers); after it WNS -6.8 ps, TNS -10.1 ps, hold +24.0 ps (SS) and -4.9 ps (FF); trunk
       pass no overflow, guides M6 8,249 um and M7 7,786 um; detailed route 32,770, 4,152, 3,132, 60, 11, 7, 7
       and 0 violations in 36 minutes, 777,299 um of wire, 1,241,511 vias
   * - ECO
     - 01:54
     - extracted before: setup -34.0 ps, hold +6.2 ps (SS) and -15.1 ps (FF) with the scan ports free, 338 slew
       violations; 17 slew buffers, 64 cells resized (61 to SLVT), 337 hold buffers; the first detailed route
       stopped on ``u_window/g_entry\[11\].stored\[38\]$_DFF_P_/SE`` (DRT-1231), the second, with 232 nets
       cleared within 2 um, ended with 0 violations; extracted after: setup -4.5 ps (TNS -4.5 ps), hold
       +21.0 ps (SS) and +4.8 ps (FF), 224 lines of slew violations, nearly all on the ``scan_en`` tree
   * - Fill, GDS, views
     - 02:00
     - 411,755 fillers; GDS streamed with the fakeram macros as their LEF; Liberty one corner a session

Sign-off
--------

The check lines of ``signoff run signoff/rfs.toml --record`` are in ``runs/signoff_full_pass2.txt`` and its
figures in ``runs/signoff.csv``. Every failing item stands in ``signoff/pending`` with its figure and cause.

The run took 35 minutes and ended ``SIGNOFF FAIL rfs (not signed off): 21 passed; failed: rtl, grid, ir, drc,
slack, electrical``. Against the first full pass, structure, macros, lvs and clocks now pass (clock-pin slew
56.4 ps at TT against 60; 83.1 ps before).

Diagnosis of each failure class:

- grid, ir: 94 M6 shapes per supply net cut off at x = 13.2 to 13.5 um, inside the reserved band centred at
  W/16, one under each M8 strap, where the floorplan removes the stacked M5 to M8 vias; read as the pads that
  pdngen drew for those stacks, which the removal leaves. With the nets in more than one piece, sign-off does
  not compute the drop.
- drc: ``M6.W.2`` (M6 at most 640 nm tall), 157 markers in the 77 of 384 windows that the deck ran, at
  x = 148.26 and 153.66 um and y = 27.76 um: the M5 straps' pitch under an M8 strap. They are read as the M6
  pads of the M5 to M8 stacks, which take the 1.6 um height of the M8 strap. No other rule beyond a stock block's was found in
  those windows; the other 307 were not run.
- slack: setup -4.5 ps on ``u_window/select_valid`` (the window's needs-fill to select logic, about 28 levels);
  hold -2.1 ps at FF on 18 ``axi_rdata`` to ``beat_data`` port paths, inside the ECO's 5 ps margin before
  extraction; hold in the shift mode from ``scan_in`` to each chain's first flop (-64.0 ps at SS), which no
  stage of the flow times, since the functional constraints hold ``scan_in`` by case analysis.
- electrical: slew on the ``scan_en`` tree, 133 to 224 pins over Liberty's 320 ps (worst 407 ps at FF), nearly
  all clock-gate SE pins; and 16 ``scan_in`` ports with no input buffer, for the same case-analysis reason.
- rtl: 748 RTL registers have no partner in the final netlist (``fill_write_index`` first) and 726 netlist
  registers none in the RTL, so 4,257 registers and 72 SRAM inputs behind them are listed as unmatched in
  ``rtl/points.txt``; none was proved different, and equiv (final against synthesized netlist) and gatesim pass.

Own checks (``make own-checks`` inside ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through 16 chains (Icarus, kit cell models)
     - pass, 17,155 scan flops; chains 4, 9 and 14 invert
   * - Four-state reset simulation (Icarus)
     - pass
   * - Rule audit (``runs/rule_audit.rpt``)
     - fail: trunk wire below M6 956.39 um on 428 ``clk`` nets and 9.62 um on 3 ``pclk`` nets; pin access
       below M6 1,755.10 um, listed apart; padding 0 of 33,206 instances without; 0 M7 shapes in the bands
   * - Clock report, SS
     - insertion 153.6 to 197.0 ps, skew 43.4 ps (both modes)
   * - Clock report, FF
     - insertion 89.4 to 113.4 ps, skew 24.0 ps (both modes)
   * - SLVT share
     - 9.22% (10,533 of 114,273 logic instances)
   * - Floorplan check
     - 0 misses

