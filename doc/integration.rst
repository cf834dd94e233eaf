Logbook-RFS integration notes
=============================

Logbook-RFS is the scaled-reference fetch scheduler of one decoder pipe, and the SoC carries two of them. Each
instance sits between the pipe's syntax parser and its interpolation filters, with an AXI read port to the memory
fabric and an APB port for software. It is delivered as one flat hard block on ASAP7. The ports, registers and
their behaviour are given in the Logbook-RFS interface, and the inside of the block in the Logbook-RFS plan.
These notes cover what chip integration must provide and what it receives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional
     - Scan shift
   * - ``clk``
     - memory-fabric clock, one eighth of the 6,400 MT/s LPDDR5 rate, shared with the fabric
     - 800 MHz
     - 100 MHz
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 100 MHz
     - 100 MHz

The parser, the interpolator and the AXI port of the fabric must run on the same ``clk`` as the block, because
every link except APB is synchronous to it. Both clocks must run whenever either reset is asserted, since every
flop in the block resets synchronously.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB bridge's ``pclk`` half. Both are active low and may
be driven asynchronously, because each is synchronized on both edges inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reset together with it
   * - ``rst_n``
     - 4 ``pclk`` cycles plus 8 ``clk`` cycles
     - the pipe's parser and interpolator, and the fabric's side of the AXI port
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB interconnect's side of the port

- AXI resets both ends of an interface together. Reads outstanding at ``rst_n`` are abandoned by the block, so
  the fabric must drop them too. A read beat with an ID that has no outstanding read is ignored.
- Descriptors and beats in flight at ``rst_n`` are lost, which is why the parser and interpolator are reset with
  the block.
- ``presetn`` alone leaves the registers and the whole ``clk`` domain as they are. An APB access cut by it may
  or may not have taken effect, so software repeats it.
- From the second edge of its clock after a reset falls, the block accepts no transfer on the ports behind it.
  APB accesses while the ``clk`` domain is in reset complete at once with ``apb_pslverr``.

Software after ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears every register and the progress table, and reconstruction never sends progress again for a
finished picture. Before the parser resumes, software takes these steps:

1. Write ``CONFIG`` and, for every slot in use, ``SLOT_Y_BASE``, ``SLOT_CB_BASE``, ``SLOT_CR_BASE``,
   ``SLOT_PITCH`` and ``SLOT_SIZE``.
2. Write ``SLOT_PROGRESS`` for every live slot with its completed CTU rows and generation.
3. Read ``SLOT_PROGRESS`` back and give the parser the generation that it shows for each slot.

A progress strobe that reaches a slot before its restore write sets ``UPDATED``, and the block then keeps the
strobe's count and ignores the write. The read-back in step 3 shows which of the two the slot holds.

Port timing
-----------

The budgets below are the specification's external delays, at the slow corner with 5% OCV and a setup
uncertainty of 35 ps (8 ps for hold). Minimum external delays are 0. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF. The block uses the rest of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External input delay
     - External output delay
     - Left to the block (functional)
   * - ``pu_*``
     - ``clk``
     - 560 ps
     - 560 ps
     - 690 ps
   * - ``prog_*``
     - ``clk``
     - 500 ps
     -
     - 750 ps
   * - ``ip_*``
     - ``clk``
     - 440 ps
     - 440 ps
     - 810 ps
   * - ``axi_*``
     - ``clk``
     - 625 ps
     - 625 ps
     - 625 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns
     - 6 ns
   * - ``scan_*`` (shift only)
     - ``clk``, ``pclk``
     - 4 ns
     - 4 ns
     - 6 ns

The same budgets apply in the shift mode on the 10 ns clock. ``pu_ready``, ``ip_valid``, ``axi_arvalid`` and
``axi_rready`` leave from a register through one AND gate with the reset synchronizer, and ``ip_ready`` and
``axi_rvalid`` enter skid buffers, so no port drives or is driven by a wide enable. ``axi_arlen`` (1),
``axi_arsize`` (5) and ``axi_arburst`` (INCR) are constant.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
   * - north
     - AXI read
     - ``axi_ar*`` over the west part, ``axi_rdata[127:0]`` over the west data column, ``axi_rdata[255:128]``
       over the east data column, with the other ``axi_r*`` ports
   * - west
     - descriptor, progress
     - ``pu_valid``, ``pu_ready``, ``pu_data[127:0]``, ``prog_valid``, ``prog_slot[3:0]``, ``prog_rows[8:0]``
   * - east
     - interpolator
     - ``ip_valid``, ``ip_ready``, ``ip_data[511:0]`` (ordered by sample row), ``ip_info[39:0]``
   * - south
     - APB, clock, reset, test
     - ``pclk``, ``presetn``, ``apb_*``, ``clk`` (middle of the edge), ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[15:0]``, ``scan_out[15:0]``

Signals use M1 to M7 only. The pin layers and coordinates are in the LEF abstract.

Scan
----

The block has 16 scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are on ``clk`` and chain 15 is
on ``pclk``. ``scan_en`` shifts every chain and enables every clock gate, and it is timed on both clocks.
``test_mode`` must be 1 during scan, and each ``scan_out`` is its chain tail ANDed with ``test_mode``. In
functional operation the SoC ties or drives ``scan_en``, ``test_mode`` and ``scan_in`` to 0. Both clocks shift
at 100 MHz. The reset synchronizer flops are not on the chains. Chain lengths are given with the hand-off.

Power
-----

The block's supply pins, ``VDD`` and ``VSS``, are its vertical M9 straps. The SoC connects
its grid to them from above. M8 carries the block's horizontal straps, and neither M8 nor M9 carries signals. M6 and M7
carry no supply straps, only stacked vias outside the reserved bands.

The block holds its static IR drop within 3% on each rail from its M9 pins, at 5 mW per data bank and 2 mW per
tag bank and the logic power of the workload run. The drop of the SoC grid up to those pins adds to it, so the
SoC must budget its own share on top. The measured drop and power are in the run records.

Reserved M7 bands
-----------------

A quarter of the M7 tracks over the block is left to the SoC's video buses. There are eight full-height bands,
each 1/32 of the block width ``W`` wide and centred at ``x = (k + 0.5) W / 8`` for ``k`` = 0 to 7. The block
places no wire in them, supply included, and the rule audit reports zero block wire there. The bands are
left open on M7 in the LEF abstract, so that the SoC router can use them over the block.

Clock insertion
---------------

The block's ``clk`` insertion delay is at most 350 ps and its skew at most 80 ps at the slow corner, measured
from the ``clk`` pin to every sink, the SRAM clock pins included. The SoC balances the parser's and the
interpolator's clock to the measured insertion so that the port budgets above hold. The figures at each corner
and mode are given in the run records.

Hand-off views
--------------

The Makefile builds these views from the final routed database:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of the block
   * - LEF
     - abstract with pins, M9 supply pins, obstructions and the reserved bands
   * - Liberty
     - timing model of the routed block at the slow and fast corners, in both modes
   * - Netlist
     - final Verilog netlist, scan stitched
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - constraints of the ``func`` and ``shift`` modes, arranged by clock and interface

The rule-audit report and the sign-off report go with them. The SRAM macros are fakeram abstracts, so every
timing and power figure around them is an estimate until the SoC's memories replace them.
