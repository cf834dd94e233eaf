Clock tree with leaf gates
=========================

We built the clock tree on the placed database of the committed RTL (95,494 cells after placement)
with ``flow/scripts/cts.tcl`` (``make -f flow/flow.mk cts``, eight threads). Timing uses the SS
and FF Liberty of LVT and SLVT in one session, the SRAMs' typical view with a 10% derate, 5%
derates on cells and nets, propagated clocks and wire parasitics estimated from the placement
(clock wires at the M6 and M7 values). Figures that involve the SRAMs are estimates.

What the script builds
----------------------

- Each of the 186 ICGx1 gates of the netlist keeps its group only up to one leaf cluster, at most
  7 fF of pins and estimated wire or 20 flops. Larger groups get a cloned gate for each further
  cluster, on the same enable and test enable. 1,961 clones were added.
- The 7,773 flops on ``clk`` without a gate got 1,067 BUFx2 leaf buffers by the same rule, and
  each SRAM clock pin (25 fF) a BUFx12f of its own. The tree builder therefore never sees the
  macros, which hang on the register tree at the depth of the flops.
- Every enable and ``scan_en`` tree was buffered again after cloning (``repair_design`` with the
  test ports freed: 107 slew and 6 capacitance violations, 307 buffers).
- ``clock_tree_synthesis -clk_nets {clk pclk}`` built the trunk from the pins to the 3,226 leaf
  gates and buffers (303 buffers on ``clk``, six levels, and 17 on ``pclk``).

The plan's figure of twelve flops for one ICGx1 does not hold at the slow corner. The Liberty gives
ICGx1 and BUFx2 a rise slew of 136 ps into 11.5 fF at SS (88 ps at TT), and twelve SDFHx1 clock
pins with their wire come near 10 fF. Clusters are therefore cut by load, which gives 4 to 12 flops.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Insertion at flop and SRAM clock pins (ps)
     - 210.9 to 325.6
     - 126.2 to 192.8
   * - Spread of insertion (ps, early against late derate)
     - 114.7
     - 66.6
   * - Setup WNS after the tree, before repair (ps)
     - -27.1
     -
   * - Setup WNS after repair (ps)
     - -2.9
     -
   * - Hold WNS after repair (ps)
     - -26.6
     - -20.1

Hold repair at a margin of 15 ps added 11,749 buffers (4.1% of the area) and stopped with
``RSZ-0064 Unable to repair all hold checks within margin``.

Insertion stays under the specification's 350 ps, but skew does not meet its 80 ps. The slowest
sinks sit behind the tree's last-level buffers with the largest fanout (``clkbuf_8_11_0_clk``
drives 33 leaf cells, 75.6 fF, 61 ps against 35 ps for the others) and behind ICGx1 gates, whose
own delay is about 35 ps longer than a BUFx2's at the same load. The earliest sinks are behind
gates that drive one or two flops, which the load rule leaves where a group is spread out.

Three attempts to balance the tree
----------------------------------

Both were built to the tree and timed, then stopped before repair.

.. list-table::
   :header-rows: 1

   * - Variant
     - Slow insertion (ps)
     - Spread (ps)
   * - Leaf gates and buffers as above
     - 210.9 to 325.6
     - 114.7
   * - A BUFx4f branch stage ahead of every eight leaf buffers and SRAM buffers, and the tree
       builder's sink clustering (size 10, 40 um)
     - 215.4 to 370.4
     - 155.0
   * - The branch stage for flop leaf buffers only, no sink clustering
     - 207.6 to 348.1
     - 140.5
   * - No branch stage, groups of four or fewer not split, sink clustering (size 10, 40 um)
     - 226.2 to 339.8
     - 113.6

The branch stage overshoots: a BUFx4f into eight leaf buffers adds about 60 ps to the free flops
against the 35 ps that the gates cost. Keeping small groups whole and clustering the tree's sinks
raised the earliest sinks by 15 ps and the latest by as much, so the spread did not move. The
first variant was routed.

Open
----

- Skew is over the specification's 80 ps at the slow corner. Neither a uniform branch stage nor
  the tree builder's sink clustering closed it. The next fix works per leaf after the tree: read
  each leaf's arrival, put a buffer ahead of each leaf gate or leaf buffer whose sinks arrive more
  than 40 ps before the latest, and split the tree's heaviest last-level nets.
- Trunk cells under the reserved M7 bands stop the trunk's global route (trunk routing record).
  The same script must move them out of the bands before legalization.
- Hold at both corners is not met after the tree. Most of the hold buffers serve the skew above.
- Clock slew was read at the slow corner only (the worst leaf, an ICGx1 into 7.5 fF, 95.6 ps).
  The typical corner, where sign-off holds the clock pins to 60 ps, was not timed here.
