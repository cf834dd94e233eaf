Hand-off views of the second full pass
======================================

``make views`` (``flow/flow.mk``) was run on a copy of the second full pass's final database, parasitics and
netlist (``runs/full_pass2.rst``), with the earlier stages taken as built (``make -f flow/flow.mk -o finish -o gds
views``). Every session ran on two threads, one at a time. From the finish stage's outputs alone, all views and
the read-back took 567 s. A second run after a change to the model script reran only the Liberty and read-back
stages, in 413 s, and printed ``inputs unchanged`` for the others.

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
       197.9 to 259.6, 151.6 to 206.6 and 123.7 to 177.2 ps
   * - Port budgets against ``rfs_SS.lib``
     - every interface within its budget; least margin +47.0 ps (input hold, ``apb_pwrite``), least setup
       margin +278.6 ps (``axi_rready``)
   * - ``rfs.v``
     - 114,285 instances, 115,208 nets, 1,141 ports, no fill or taps, as the database less its 417,883 fill
       and tap cells
   * - ``rfs_physical.v``
     - 532,168 instances, 115,210 nets with ``VDD`` and ``VSS``, 1,143 ports, as the database
   * - ``rfs_func.sdc``, ``rfs_shift.sdc``
     - 2 clocks, both propagated; on ``rfs.v`` with ``rfs.spef`` at SS, worst setup and hold slack -4.5 and
       +17.1 ps (functional), +839.6 and -64.0 ps (shift); the functional setup and the shift hold are the
       sign-off's figures
   * - ``rfs.spef``
     - design ``rfs``, 115,190 D_NETs, one for each of the 115,190 routed nets; on the netlist, 256 drivers
       without parasitics (238 clock-tree dummy loads, 8 unread inputs, 10 other cell outputs)
   * - ``rfs.gds``
     - top cell ``rfs``, 0 0 to 235.980 158.760 um, 114,273 logic cells, 12 SRAMs (empty cells), 411,755 fill
       and 6,128 tap cells
   * - ``rule_audit.rpt``
     - FAIL trunk layers (956.39 um below M6 on 428 ``clk`` nets), PASS padding, PASS reserved bands

.. code-block:: text

   M7 openings (tracks of the block's M7 grid, 64 nm pitch from x = 0.016 um; 'inside' fit the wire, 'clear' also keep the M7 spacing from the obstruction)
     band 0: 11.062 to 18.436 um, full height, 115 tracks inside, 114 clear
   ...
   SS: read by the timing tool (rfs, 1161 pins); 1080 of 1141 ports with an arc or constraint; without: 19 constant output, 34 held by the functional mode, 8 unread input
     clock tree at the pin, rising: clk 197.9 to 259.6 ps, pclk 44.8 to 56.4 ps
   ...
   readback: 0 failed

The read-back was seen to fail on bad inputs. With the finish stage's whole-layer abstract in place of
``rfs.lef`` it printed ``FAIL M9 carries 1 obstructions`` and ``FAIL 0 M7 openings, expected the eight reserved
bands``. With the timing groups of ``prog_valid`` cut from ``rfs_SS.lib`` it printed ``FAIL rfs_SS.lib: 1
ports with neither arc nor constraint, first prog_valid``. Both exited 1.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (second full pass)
     - After
   * - Abstract, M7
     - obstructed over the whole block
     - open in the eight bands
   * - Abstract, M9
     - obstructed over the whole block, pins under it
     - pins only
   * - ``clk`` clock-tree path in the SS model
     - 222.1 to 284.3 ps, driving cell counted in
     - 197.9 to 259.6 ps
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

- The project's own clock report gives 153.6 to 197.0 ps of ``clk`` insertion at SS for this run. Its session
  extracts parasitics itself; in a session built the same way we read 2.3 fF on the net from the ``clk`` pin
  and 174.6 ps at the clock pin of data bank 1, against 12.4 fF and 298.5 ps with the run's SPEF and the same
  constraints. With several corners loaded the flow reads the same 298.5 ps as one corner does, so the gap
  noted in the README does not come from the corners. We did not trace why the extraction in that session
  leaves the wire out; the clock report is not ours to change.
- Read with the SPEF and 5% OCV at SS, ``clk`` latency runs from 188.0 to 272.6 ps (``report_clock_latency``),
  a spread of 84.6 ps from the early to the late derate. The own clock report takes skew over late arrivals
  only, and no session of this run read that figure with the SPEF.
- The finish stage still writes a whole-layer abstract to the same path. The views stage writes over it and
  drops its own stamp whenever it finds that file in place.
- One SPEF serves all three corners, since the kit's extraction rules hold one RC corner.
- Port margins take the clock at the middle of the early and late arrival of the register that the port delays
  count from; they are an estimate beside the sign-off's slack check, not a replacement for it.
- Linking the netlist with fill and taps warns that the 12 SRAMs have no ``VDD`` and ``VSS`` in their Liberty;
  their LEF has them.
- No SoC-level run used the abstract, so the router's access to the edge pins under the M4 and M5 obstructions
  and its use of the open bands were not tried.
