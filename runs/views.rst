Hand-off views of the third full pass
=====================================

``make views`` (``flow/flow.mk``) was run in the third full pass's own build folder on its final database,
parasitics and netlist (``runs/full_pass3.rst``), after the third ECO round had halved the loads of one buffer
onto a copy, as ``make -f flow/flow.mk gds views``. Every session ran on two threads, one at a time. From the
finish stage's stamp to the read-back's, the GDS, all views and the read-back took 639 s. On the second full
pass, a second run after a change to the model script reran only the Liberty and read-back stages, in 413 s,
and printed ``inputs unchanged`` for the others. That rerun was not repeated on the third pass.

How each view is made
---------------------

- Constraints: each mode's source SDC is read in a session on the final database and its SPEF, with the flag
  that the flow sets after the clock tree, and written back out with ``write_sdc``. We chose this over copying
  the sources with ``set_propagated_clock`` added, because the sources call the sign-off helper for the port
  delays' reference register and branch on a flow variable; the written copy has both resolved and stands
  alone.
- Liberty: one session a corner (SS, TT, FF), functional mode, from a copy of the written functional SDC
  without the driving cells of ``clk`` and ``pclk``. ``set_drive 0`` after the source SDC, as the flow had it,
  leaves the driving cell in place, and the model then counted it into every arc.
- Abstract: ``write_abstract_lef -bloat_occupied_layers``, then edited by the same script. M7 is cut into nine
  obstructions around the eight band obstructions read from the database, whose geometry is checked against
  the plan first. The M9 obstruction is removed, since every M9 shape of the block is one of the 22 pin
  straps. The other mode of the command writes each shape bloated, which would open the gaps between the
  block's own wires as well.
- Netlist with fill and taps: ``write_verilog -include_pwr_gnd``. The netlist without them and the SPEF are the
  finish stage's.
- Rule audit: ``scripts/rule_audit.tcl`` on the final database. Its violations are the report's content and
  do not stop the target.

Read-back
---------

Each view was read in a fresh session: the abstract alone on the technology LEF, each Liberty in the timing
tool and by a parser of our own, each netlist linked alone, each mode's SDC on the netlist with the SPEF, the
SPEF against the database's routed nets, and the GDS in KLayout. From ``build/rfs/views/readback.rpt``:

.. list-table::
   :header-rows: 1

   * - View
     - What it held
   * - ``rfs.lef``
     - 235.980 x 158.760 um, class BLOCK, 1,143 pins, all at the database's layer and place and on the plan's
       edges; M1 to M6 and M8 obstructed over the block; M7 open in eight full-height bands matching
       ``W / 32`` at ``(k + 0.5) W / 8``, 918 of 3,687 M7 tracks inside (24.9%), 909 clear of the edges;
       11 ``VDD`` and 11 ``VSS`` straps on M9 and no M9 obstruction
   * - ``rfs_SS.lib``, ``rfs_TT.lib``, ``rfs_FF.lib``
     - read by the timing tool; 1,080 of 1,141 ports with an arc or constraint, the other 61 being 19 constant
       outputs, 8 unread inputs and 34 test ports held in the functional mode; ``clk`` clock-tree path
       194.8 to 259.4, 148.5 to 195.4 and 121.3 to 161.8 ps
   * - Port budgets against ``rfs_SS.lib``
     - every interface within its budget; least margin +54.8 ps (input hold, ``apb_pwrite``), least setup
       margin +245.4 ps (``axi_rready``)
   * - ``rfs.v``
     - 107,013 instances, 107,951 nets, 1,141 ports, no fill or taps, as the database less its 440,133 fill
       and tap cells
   * - ``rfs_physical.v``
     - 547,146 instances, 107,953 nets with ``VDD`` and ``VSS``, 1,143 ports, as the database
   * - ``rfs_func.sdc``, ``rfs_shift.sdc``
     - 2 clocks, both propagated; on ``rfs.v`` with ``rfs.spef`` at SS, worst setup and hold slack +8.5 and
       +26.8 ps (functional), +998.3 and +25.0 ps (shift); the sign-off read +8.5 and +26.4 ps and +998.3
       and +24.6 ps at SS on the database from before the buffer copy
   * - ``rfs.spef``
     - design ``rfs``, 107,935 D_NETs, one for each of the 107,935 routed nets; on the netlist, 239 drivers
       without parasitics (223 clock-tree dummy loads, 8 unread inputs, 8 other cell outputs)
   * - ``rfs.gds``
     - top cell ``rfs``, 0 0 to 235.980 158.760 um, 107,001 logic cells, 12 SRAMs (empty cells), 434,135 fill
       and 5,998 tap cells
   * - ``rule_audit.rpt``
     - FAIL trunk layers (739.41 um below M6 on 331 ``clk`` nets), PASS padding, PASS reserved bands

.. code-block:: text

   M7 openings (tracks of the block's M7 grid, 64 nm pitch from x = 0.016 um; 'inside' fit the wire, 'clear' also keep the M7 spacing from the obstruction)
     band 0: 11.062 to 18.436 um, full height, 115 tracks inside, 114 clear
   ...
   SS: read by the timing tool (rfs, 1161 pins); 1080 of 1141 ports with an arc or constraint; without: 19 constant output, 34 held by the functional mode, 8 unread input
     clock tree at the pin, rising: clk 194.8 to 259.4 ps, pclk 60.8 to 71.2 ps
   ...
   readback: 0 failed

The read-back was seen to fail on bad inputs on the second full pass's views. These cases were not run again
on the third. With the finish stage's whole-layer abstract in place of ``rfs.lef`` it printed ``FAIL M9 carries
1 obstructions`` and ``FAIL 0 M7 openings, expected the eight reserved bands``. With the timing groups of
``prog_valid`` cut from ``rfs_SS.lib`` it printed ``FAIL rfs_SS.lib: 1 ports with neither arc nor constraint,
first prog_valid``. Both exited 1.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (finish stage's views, second full pass)
     - After (views stage)
   * - Abstract, M7
     - obstructed over the whole block
     - open in the eight bands
   * - Abstract, M9
     - obstructed over the whole block, pins under it
     - pins only
   * - ``clk`` clock-tree path in the SS model
     - 222.1 to 284.3 ps, driving cell counted in
     - 197.9 to 259.6 ps on the second full pass, 194.8 to 259.4 ps on the third
   * - Liberty corners
     - slow and fast
     - SS, TT and FF
   * - Constraints
     - source files copied, not standalone
     - written from a session, propagated clocks
   * - Netlist with fill and taps, rule-audit report, read-back
     - none
     - written and read back

Findings and what was not checked
---------------------------------

- The project's own clock report gives 243.3 to 296.3 ps of ``clk`` insertion at SS and 53.0 ps of skew on the
  third pass's database from before the buffer copy. It now reads its own extraction back as a SPEF, since
  timing sees the extracted wire only then. On the second full pass it did not, and gave 153.6 to 197.0 ps.
  In a session built that way we read 2.3 fF on the net from the ``clk`` pin and 174.6 ps at the clock pin of
  data bank 1, against 12.4 fF and 298.5 ps with that pass's SPEF and the same constraints. With several
  corners loaded the flow read the same 298.5 ps as one corner does, so the gap noted in the README did not
  come from the corners.
- Read with the SPEF and 5% OCV at SS, ``clk`` latency runs from 185.0 to 272.4 ps (``report_clock_latency``),
  a spread of 87.4 ps from the early to the late derate. The own clock report takes skew over late arrivals
  only, and from its own extraction rather than the views' SPEF.
- The clock report's 296.3 ps lies 23.9 ps above the late latency that the views read at the same register
  (``u_csr/g_slot[3].height_m1[11]``). The report reads the source constraints, which keep the
  ``BUFx4_ASAP7_75t_L`` driving cell on ``clk`` that the views' sessions remove, and on the second pass that
  cell added 24.2 to 24.7 ps to the SS model's clock-tree path. We did not run a session to confirm that the
  driving cell is the whole difference.
- The finish stage no longer writes a whole-layer abstract. On the second pass it wrote one to the same path,
  and the views stage wrote over it.
- One SPEF serves all three corners, since the kit's extraction rules hold one RC corner.
- Port margins take the clock at the middle of the early and late arrival of the register that the port delays
  count from; they are an estimate beside the sign-off's slack check, not a replacement for it.
- Linking the netlist with fill and taps warns that the 12 SRAMs have no ``VDD`` and ``VSS`` in their Liberty;
  their LEF has them.
- No SoC-level run used the abstract, so the router's access to the edge pins under the M4 and M5 obstructions
  and its use of the open bands were not tried.

Fourth full pass
----------------

``make views`` on the fourth pass's final database (after the fourth ECO round) read every view back with
``readback: 0 failed``. What changed against the third pass:

.. code-block:: text

   VDD: 21 M9 straps 1.600 um wide, x 8.160 to 224.160 um, y 2.151 to 156.609 um
   VSS: 22 M9 straps 1.600 um wide, x 6.160 to 232.960 um, y 2.151 to 156.609 um
   SS: clock tree at the pin, rising: clk 194.1 to 249.0 ps, pclk 63.1 to 72.6 ps
   rfs_func.sdc: 2 clocks, 2 propagated, worst setup slack 7.4 ps, worst hold slack 31.0 ps
   rfs_shift.sdc: 2 clocks, 2 propagated, worst setup slack 795.6 ps, worst hold slack 26.3 ps

The pins, the M7 openings in the bands (918 of 3,687 tracks, 909 clear) and the obstructions are as before.
The figures are copied into the integration notes.
