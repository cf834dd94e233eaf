Logbook-RFS integration notes
=============================

Logbook-RFS is delivered as one flat hard block, ``rfs``, on ASAP7. The SoC places it twice, one instance per
decoder pipe, each between that pipe's syntax parser and its interpolation filters, with an AXI read port to the
memory fabric and an APB port for software. The ports, registers and their behaviour are specified in the
Logbook-RFS interface, and the inside of the block in the Logbook-RFS plan. These notes give what the SoC needs
to place, connect, clock, reset and time the block.

Every measured figure is in the table under Figures, with the run that gave it. ``make views`` writes the
hand-off views from the final database and reads each one back into ``build/rfs/views/readback.rpt``, which
holds the figures of that table. After a new full pass, the same target gives the figures that replace them.

Outline and pins
----------------

The block is a rectangle of 235.98 x 158.76 um. Signal pins sit on the die edge, 24 nm wide and 84 nm deep, or
192 nm deep for ``clk``, ``axi_rdata`` and ``ip_data``. Pins on the west and east edges are on M4 and pins on the
north and south edges on M5. No signal pin is on M6 or above.

.. list-table:: Pin map (floorplan script, as placed in the fourth full pass)
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span along the edge (um)
     - Closest pitch (um)
   * - Descriptor, ``pu_*``
     - west
     - M4
     - 130
     - y 56.220 to 156.444
     - 0.192
   * - Progress, ``prog_*``
     - west
     - M4
     - 14
     - y 53.532 to 56.028
     - 0.192
   * - Interpolator, ``ip_*``
     - east
     - M4
     - 554
     - y 39.516 to 141.276
     - 0.144
   * - AXI read, ``axi_*``
     - north
     - M5
     - 326
     - x 89.436 to 195.420
     - 0.192
   * - APB, ``apb_*``, ``pclk``, ``presetn``
     - south
     - M5
     - 81
     - x 2.268 to 94.812
     - 0.192
   * - Clock, reset, test
     - south
     - M5
     - 36
     - x 117.852 to 136.092
     - 0.144

The two wide buses are placed by script in bit order. ``axi_rdata[0]`` to ``[255]`` run west to east from
x 102.972 to 195.420 um, the low half over the west column of data banks and the high half over the east
column. ``ip_data[0]`` to ``[511]`` run north to south from y 141.276 to 47.580 um, slices 0 and 1 facing the
north row of data banks and slices 2 and 3 the south row, with ``ip_info``, ``ip_valid`` and ``ip_ready`` south
of them. ``clk`` is at the middle of the south edge (x 117.996 um). The other pins are placed by the pin placer
within their interface's span and are not in bit order.

The exact rectangle of every pin is in the abstract. The read-back checks that each pin of the abstract sits at
the database's layer and place and on the edge that this table gives.

Reserved M7 bands
-----------------

A quarter of the M7 tracks over the block is left to the SoC's video buses. There are eight full-height bands,
each ``W / 32`` wide (7.374 um) and centred at ``x = (k + 0.5) W / 8`` for ``k`` = 0 to 7, with ``W`` the
block width. The block draws no shape in them on M7, supply included, and the rule audit counts that.

In the abstract M1 to M6 and M8 are obstructed over the whole block. M7 is obstructed in nine pieces between
and beside the bands, so each band is open on M7 from the south edge to the north edge and the SoC router can
cross the block there. The M7 tracks in the bands are given under Figures. A bus that crosses in a band must
stay on M7 over the block, since M6 and M8 below and above it are obstructed.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are the block's M9 straps, 21 of ``VDD`` and 22 of ``VSS``, 1.6 um wide, from y 2.151 to
156.609 um, at a pitch of 10.8 um and in pairs 2 um apart (``VSS`` at x 6.16 + 10.8 k um, ``VDD`` 2 um east of
it, the last ``VSS`` at 232.96 um without a ``VDD`` beside it). They are the
only M9 shapes of the block, so the abstract carries no M9 obstruction and the SoC may run its own M9 between
them. The SoC connects its grid to the straps from above. M8 carries the block's own horizontal straps and is
obstructed.

The block's limit is 3% static drop on each rail, measured from its M9 pins, at 5 mW per data bank, 2 mW per tag
bank and the logic power of the workload run. The drop of the SoC grid up to the pins adds to it, so the SoC
budget for the block's supply is its own total less this 3%.

The fourth full pass's sign-off, with each net fed over its M9 pin straps, read 1.55% (10.9 mV) on ``VDD`` and
1.42% (9.9 mV) on ``VSS``, both worst at tag bank 1 (``u_tag_store/g_bank[1]``, 64.8, 89.7 um). It loads each
bank with its Liberty power on the workload plus the figures above (7.3 mW a data bank, 4.3 mW a tag bank), so
the drop at the specification's figures is lower still.

Clocks
------

``clk`` runs at 800 MHz in functional operation and 100 MHz in scan shift, and ``pclk`` at 100 MHz, asynchronous
to ``clk``. The parser, the interpolator and the fabric's AXI port run on the same ``clk`` as the block, because
every link except APB is synchronous to it. Both clocks must run whenever either reset is asserted, since the
block's flops reset synchronously.

The port budgets below count from the clock as it arrives at the block's registers, not at its ``clk`` pin:
each port delay names one register near the mean arrival. The SoC therefore balances the parser's and the
interpolator's clocks to that register's arrival, which lies inside the block's insertion delay. The timing
models give the insertion as the minimum and maximum clock-tree path at each corner, and the model session
reports the register's arrival (both under Figures). The SRAM clock pins are sinks of the same tree. The
models' setup, hold and clock-to-output values count from the ``clk`` pin and already include the insertion.

Port timing
-----------

The budgets are the specification's external delays, at the slow corner with 5% OCV, a setup uncertainty of
35 ps and a hold uncertainty of 8 ps. Minimum external delays are 0. The block is timed with each input driven
by a ``BUFx4_ASAP7_75t_L`` and each output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External input delay
     - External output delay
   * - Descriptor, ``pu_*``
     - ``clk``
     - 560 ps
     - 560 ps
   * - Progress, ``prog_*``
     - ``clk``
     - 500 ps
     -
   * - Interpolator, ``ip_*``
     - ``clk``
     - 440 ps
     - 440 ps
   * - AXI read, ``axi_*``
     - ``clk``
     - 625 ps
     - 625 ps
   * - APB, ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns
   * - Scan, ``scan_*`` (shift mode only)
     - ``clk``, ``pclk``
     - 4 ns
     - 4 ns

``pu_ready``, ``ip_valid``, ``axi_arvalid`` and ``axi_rready`` leave from a register through one AND gate with
the reset synchronizer, and ``ip_ready`` and ``axi_rvalid`` enter skid buffers. ``axi_arlen`` (1),
``axi_arsize`` (5), ``axi_arburst`` (INCR) and ``axi_araddr[5:0]`` (0) are constant, and ``pu_data[127:123]``,
``axi_rresp[0]``, ``axi_rlast`` and ``apb_penable`` are not read, so the timing models give them no arc.
``rst_n`` and ``presetn`` enter through reset synchronizers and carry only a setup constraint in the models.

Resets and restore
------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
     - Reset with it
   * - ``rst_n``
     - the whole ``clk`` domain: registers, progress table, cache, window, miss slots, output queue
     - 4 ``pclk`` cycles plus 8 ``clk`` cycles
     - the pipe's parser and interpolator, and the fabric's side of the AXI port
   * - ``presetn``
     - the APB bridge's ``pclk`` half only
     - 4 ``pclk`` cycles
     - the APB interconnect's side of the port

Both resets may be asserted asynchronously, with both clocks running. Reads outstanding at ``rst_n`` are
abandoned, so the fabric drops them too, and a read beat whose ID has no outstanding read is ignored. An APB
access while the ``clk`` domain is in reset completes with ``apb_pslverr``, reads 0 and writes nothing.
``presetn`` alone leaves the registers and the ``clk`` domain as they are.

``rst_n`` clears the progress table, and reconstruction never sends progress again for a finished picture. So
after ``rst_n`` ends, and before the parser resumes, software restores the block over APB:

1. Write ``CONFIG`` and, for every slot in use, ``SLOT_Y_BASE``, ``SLOT_CB_BASE``, ``SLOT_CR_BASE``,
   ``SLOT_PITCH`` and ``SLOT_SIZE``.
2. Write ``SLOT_PROGRESS`` of every live slot with its completed CTU rows and its generation, before that
   slot's next restart.
3. Read ``SLOT_PROGRESS`` back, write it again until the generation read back is the one written, and give
   the parser that generation.

A progress strobe that reaches a slot before its restore write sets ``UPDATED``, and the block keeps the
strobe's count and ignores the write's, so a restore never overwrites a newer count. A strobe of the slot in
the cycle in which the write would apply drops the whole write, generation included. The read-back in step 3
shows which count and generation the slot holds. An access that completes with ``apb_pslverr`` because
the ``clk`` domain was still in reset is repeated.

Scan
----

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are on ``clk`` and chain 15 on
``pclk``. ``scan_en`` shifts every chain and enables every clock gate, and ``test_mode`` is 1 during scan. In
functional operation the SoC holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0, and every ``scan_out`` is
then 0.

Chains are stitched by location after global placement, in equal strips of the die, and restitched by leaf
after the clock tree with the same members. In revision B every ``clk`` chain also holds the spare flops of its
strip (below), so the lengths differ from release 1.4's. A pattern shifts for the longest chain. Every scan flop
inverts, so a chain of odd length shifts out the inverse of what was shifted in.

.. list-table:: Chain lengths in flops
   :header-rows: 1

   * - Chains
     - Release 1.4 (ECO 1)
     - Revision B (release 2.0)
     - Release 2.1
   * - 0, 1
     - 1,147 each
     - 1,153 and 1,154
     - 1,173 and 1,174
   * - 2 to 6
     - 1,146 each
     - 1,153 (2, 5) and 1,154 (3, 4, 6)
     - 1,173 (5) and 1,174 (2, 3, 4, 6)
   * - 7 to 14
     - 1,137 each
     - 1,153 (7, 10, 12) and 1,154 (8, 9, 11, 13, 14)
     - 1,173 (10) and 1,174 (7 to 9, 11 to 14)
   * - 15 (``pclk``)
     - 80
     - 80
     - 80

Spare cells
-----------

Revision B holds 92 groups of spare cells for metal-only fixes: 82 on a grid of 19.3 um over the standard-cell
area and 10 at the ends of the five bank channels. A group holds two scan flops, two each of ``NAND2x1``,
``NOR2x1`` and ``XOR2x1``, one each of ``AOI22x1``, ``OAI22x1``, ``INVx1`` and ``BUFx2``, and its own
``TIEHIx1`` and ``TIELOx1``. Every cell is named ``spare_gNN_SLOT`` after its group, and the tie nets are
``spare_gNN_high`` and ``spare_gNN_low``. Every register outside the bank channels lies within 15 um of a
group's centre, and every register in a channel within half the channel's length of one (the spare check's
reach figures in the run record). ``doc/spare_map.rst``, generated from the final database by ``make
spare-map``, lists every group's centre and the chain and place of its two flops.

Taking a group for a metal-only fix:

- Gate inputs are tied through the group's tie cells and outputs are open. A fix disconnects the inputs it
  needs from ``spare_gNN_high`` or ``spare_gNN_low``, connects them and the output to the logic, and keeps at
  least one load on each tie cell. Gates and tie cells are ``dont_touch``, which odb enforces: clear it on the
  cells the fix edits.
- A spare flop is already a sink of the ungated ``clk`` tree and a member of its chain, with D tied low. A fix
  that uses one moves D to its logic and leaves CLK, SE, SI and QN as they are, so the chains and the tree need
  no change, and the pattern set only sees a new capture value.
- Placement, base layers, pins and outline stay; only M1 to M7 and their vias change, so the sign-off
  command's ``frozen`` comparison can hold them against revision B's routed database.

Spares do not change the abstract: ports, pins, pin order and outline equal release 1.4's, which the
sign-off command's ``frozen`` comparison shows against a DEF of release 1.4's die and pins
(``signoff/rfs_release_1_4_interface.def``, generated by ``scripts/interface_def.tcl``).

Two instances
-------------

The two instances share nothing: no port, clock gate, reset, register, memory or supply pin is common to both.
Each has its own ``clk`` and ``pclk`` pins, resets, AXI and APB ports and scan chains, and each is restored on
its own after its ``rst_n``. Both take the same views. The SoC decides whether the two run on one ``clk`` net
and one APB bus segment.

Hand-off views
--------------

``make views`` writes these from the final database into ``build/rfs/views``. None is kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``build/rfs/final/rfs.gds``
     - layout with fill, the SRAMs as empty cells to be replaced by the SoC's memories
   * - ``rfs.lef``
     - abstract: pins, M9 supply pins, M1 to M8 obstructed except the eight M7 bands
   * - ``rfs.v``
     - final netlist without fill and taps, scan stitched
   * - ``rfs_physical.v``
     - final netlist with every fill and tap cell and the ``VDD`` and ``VSS`` connections
   * - ``rfs_func.sdc``, ``rfs_shift.sdc``
     - each mode's constraints as timed after the clock tree
   * - ``rfs_SS.lib``, ``rfs_TT.lib``, ``rfs_FF.lib``
     - timing models of the functional mode, one corner each
   * - ``rfs.spef``
     - parasitics of the final layout, one file for all corners
   * - ``rule_audit.rpt``
     - rule audit of the final database: trunk layers, padding, reserved bands
   * - ``readback.rpt``
     - what each view held when read back

The constraints are written out of a timing session, not copied from the sources. In them the clocks are
propagated, and each port delay names the register clock pin nearest the mean clock arrival as its reference,
so the file stands alone with the netlist and needs none of the flow's own scripts. The timing models are written
with no driving cell on ``clk`` and ``pclk``, since the SoC's clock tree drives those pins. The ASAP7 extraction
rules hold one RC corner, so one SPEF serves SS, TT and FF.

Estimates
---------

The SRAMs are fakeram macros whose Liberty has one typical corner, used at SS, TT and FF with twice the
standard cells' OCV derate. Every figure that passes through an SRAM is therefore an estimate: the insertion
delay at the SRAM clock pins (the maximum of each corner's clock-tree path), paths from and to the SRAMs inside
the block, the SRAM power and the IR-drop assumption built on it. The ports' own paths start and end at flops
and do not pass through an SRAM.

Figures
-------

Figures are from the fourth full pass (``runs/full_pass4.rst``). The views rows come from ``make views`` run on
that pass's final database (``build/rfs/views/readback.rpt``), and the sign-off rows from its sign-off run on
the same database. To refresh the table after a new full pass, run ``make views`` and copy the figures from
``readback.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Die
     - 235.98 x 158.76 um
     - fourth full pass, views
   * - Pins
     - 1,141 signal pins, 21 ``VDD`` and 22 ``VSS`` M9 straps
     - fourth full pass, views
   * - M7 tracks in the bands
     - 918 of 3,687 (24.9%), 114 or 115 a band; 909 keep the M7 spacing to the band edges
     - fourth full pass, views
   * - ``clk`` insertion at the pin, SS
     - 194.1 to 249.0 ps
     - fourth full pass, views (``rfs_SS.lib``)
   * - ``clk`` insertion at the pin, TT
     - 146.4 to 190.4 ps
     - fourth full pass, views (``rfs_TT.lib``)
   * - ``clk`` insertion at the pin, FF
     - 119.8 to 159.7 ps
     - fourth full pass, views (``rfs_FF.lib``)
   * - ``clk`` latency with 5% OCV, SS / TT / FF
     - 184.4 to 261.5 / 139.1 to 199.9 / 113.8 to 167.7 ps
     - fourth full pass, views (``clock_latency_*.rpt``)
   * - ``clk`` at the register that port delays count from, early to late, SS / TT / FF
     - 198.4 to 238.0 / 154.4 to 183.7 / 129.7 to 153.6 ps
     - fourth full pass, views (``clock_latency_*.rpt``)
   * - ``pclk`` insertion at the pin, SS / TT / FF
     - 63.1 to 72.6 / 48.1 to 55.4 / 39.8 to 45.8 ps
     - fourth full pass, views
   * - Port margin at SS, worst of each interface
     - ``pu`` +94.5 ps, ``prog`` +104.1 ps, ``ip`` +110.0 ps (output hold), ``axi`` +100.3 ps, ``apb`` +47.3 ps,
       the others on input hold; worst setup margin +228.2 ps (``axi_rready``)
     - fourth full pass, views (``rfs_SS.lib`` against the budgets)
   * - Worst slack, functional, SS
     - setup +7.4 ps, hold +31.0 ps
     - fourth full pass, views (``rfs.v``, ``rfs.spef``, ``rfs_func.sdc``)
   * - Worst slack, shift, SS
     - setup +795.6 ps, hold +26.3 ps
     - fourth full pass, views (``rfs.v``, ``rfs.spef``, ``rfs_shift.sdc``)
   * - Static IR drop, from the M9 straps of each net
     - ``VDD`` 1.55% (10.9 mV), ``VSS`` 1.42% (9.9 mV), both at tag bank 1, against the specification's 3%
       (estimate)
     - fourth full pass, sign-off
   * - Power on the workload, TT
     - 103.1 mW, 75.5 mW of it in the SRAMs (estimate)
     - fourth full pass, sign-off
   * - Rule audit
     - trunk wire below M6 253.53 um on 170 ``clk`` nets and none on ``pclk``; padding 0; band shapes 0
     - fourth full pass, views (``rule_audit.rpt``)

The port margins hold each budget against the SS model, with the clock taken at the middle of the early and late
arrival at the register that the port delays count from, since the model does not carry that register. Both
modes meet setup and hold at SS on the fourth full pass.

The project's own clock report gives 245.0 to 287.2 ps at SS on the fourth pass's database. It extracts the
parasitics in its own session and reads them back, and it keeps the driving cell of ``clk`` from the source
constraints, which the timing models leave out. Its maximum lies 25.7 ps above the late latency of the views. That is about what the driving cell added to the SS model on
the second pass, but we have not confirmed that it is the whole difference. The insertion to balance to is the
one in the timing models, which are read with the SPEF and without a driving cell on ``clk``.
