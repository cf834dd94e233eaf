First placement of the full design
==================================

We took the RTL with every unit's first full body through synthesis, floorplan and placement
(``make -f flow/flow.mk place``, eight threads), and timed the placed database in the functional
mode at the slow corner (``make -f flow/flow.mk place-report``). Timing uses the SS Liberty of
LVT and SLVT at 0.63 V and 100 C, the SRAMs' typical view with a 10% derate, 5% derates on
cells and nets, 35 ps of setup uncertainty, ideal clocks and wire parasitics estimated from the
placement. Figures that involve the SRAMs rest on their typical-only model and are estimates.

Synthesis
---------

Synthesis gave 105,419 cells in 13,872 um2 (table in the synthesis cell counts record), of which
19,479 are flops and 202 clock gates. That is twice the plan's 50,000 and over the limits'
ceiling of 100,000 cells. The largest departures from the plan's estimates are the tag store
(29,973 against 6,000), the aligner (17,949 against 5,000), the window (23,839 against 14,000)
and the miss engine (11,476 against 5,000). About 12,800 of the cells are INVx1 behind flop QN
outputs and 6,600 are BUFx2 from ABC. All 202 instantiated ICGx1 gates survived.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 238.950 x 159.300 um (1.500:1)
   * - Die
     - 243.270 x 163.620 um
   * - Utilization at start
     - 51.9% (13,874 um2 of cells and 5,890 um2 of macros)
   * - Data array
     - x 117.9 to 211.1 um, y 54.0 to 145.7 um, north strip 15.8 um, east strip 30.0 um
   * - Data pair channel
     - 9.2 um between each mirrored bank and its partner
   * - Tag cluster
     - x 59.6 to 77.8 um, y 73.4 to 97.6 um, channel 6.0 um
   * - Macro halo
     - 2.16 um (rows cut by tapcell)
   * - M7 bands
     - 8 of 7.602 um, 600 supply vias of the M5 to M8 stacks removed from them

Placement
---------

- Scan: 19,317 flops became SDFH, 162 synchronizer flops (four rfs_sync instances) stayed plain.
  Chains 0 to 14 hold 1,282 or 1,283 clk flops each and chain 15 holds the 82 pclk flops.
- Padding of one site on each side was set on 52 masters before each legalization.
- The timing-driven global placement ran at a uniform density of 0.69, which the placer chose
  over our 0.62 because of the padding.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - After legalization
     - -128.8
     - -4,361.3
     - 68
   * - After repair_timing and legalization
     - -4.0
     - -25.0
     - 10

A second run, on the RTL a few edits later (105,929 cells) and with the ``axi_rdata`` pins
spread over the banks as placed, gave -110.4 ps and -3,390.1 ps after legalization and -3.1 ps
and -13.2 ps after repair, with the same path families: the window's oldest-ready pick
(``needs_fill`` to ``select_valid``, depth 27) and its ready flags, now from the footprint
register (depth 33 to 35).

The target of -62 ps (5% of the period) is met only after ``repair_timing``. Hold with ideal
clocks is +11.3 ps. SLVT is 12.2% of the 104,127 placed cells, against the 25% limit.

Long RTL paths
--------------

The 400 worst clk endpoints all end in the window. Logic depth counts the cells between the
launching and the capturing flop after repair, buffers included.

.. list-table::
   :header-rows: 1

   * - Start (unit)
     - End (unit)
     - Depth
     - Worst slack (ps)
     - Endpoints
   * - ``ctu_size`` (``u_csr``)
     - ``ready[*]`` (``u_window``)
     - 35 to 38
     - -4.0
     - 30
   * - ``filter_margin`` (``u_csr``)
     - ``ready[*]`` (``u_window``)
     - 37
     - 2.4
     - 2
   * - ``ctu_size`` (``u_csr``)
     - ``met[*]`` (``u_window``)
     - 36
     - 15.1
     - 25
   * - ``needs_fill[*]`` (``u_window``)
     - ``requested[*]`` (``u_window``)
     - 26 to 29
     - 1.3
     - 335
   * - ``needs_fill[*]`` (``u_window``)
     - ``select_valid``, ``select_index[*]`` (``u_window``)
     - 27 to 29
     - 16.6
     - 7
   * - ``footprint[*]`` (``u_footprint``)
     - ``free_entry[*]`` (``u_window``)
     - 22
     - 44.9
     - 1

The ready path decodes ``CTU_SIZE`` and adds ``FILTER_MARGIN`` in the same cycle as a 9-bit
ripple compare (seven MAJ cells in a row) of each entry's required rows against the slot's
progress, then the ready AND. Registering the required CTU rows per entry at allocation (the
margin and the shift depend only on the piece and on configuration registers) would leave one
compare in the ready cycle. The requested path runs from every entry's fill state through the
miss slot choice to all 32 request flags. These are for the RTL owners; no RTL was changed.

What was not run
----------------

Clock tree, routing, the shift mode, the fast corner, ``signoff run --early`` and power were not
run on this database. Port buffers and the scan_en tree were built with case analysis lifted
(scan_en fans out to 19,317 scan flops and 202 gates), and timing was then read with it restored.
