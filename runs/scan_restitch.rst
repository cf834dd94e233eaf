Scan chains restitched by leaf
==============================

The tree stage of the second full pass inserted 11,997 hold buffers for 10,664 endpoints, about 10% of the
instances and 4% of the area, at a 15 ps margin over the specification's 8 ps hold uncertainty.

Which endpoints they served
---------------------------

Read on that pass's ``4_cts.odb`` in a scratch session: 9,593 of the buffers served scan inputs (SI), 1,510
sat ahead of functional logic, 491 served SRAM inputs and 403 flop D pins. The scan hops had been stitched by
location before the tree existed, so most of them joined flops on different leaves.

.. list-table::
   :header-rows: 1

   * - Scan hop
     - Hops
     - With a hold buffer
   * - Both flops on one leaf net
     - 3,245
     - 27 (1%)
   * - Flops on different leaf nets
     - 13,886
     - 9,433 (68%)

The clock pins of two such flops differ little in arrival (median 0.6 ps at SS, at most 24 ps). What makes the
hop short of hold is the 5% early and late derate on the part of the two clock paths that they do not share,
from 49% of the hops between sibling leaves to 77 to 94% between distant ones. Only 1,184 of the buffered hops
would miss hold without their buffers. The rest exist because of the 15 ps margin, which the ECO's measured
step to extracted parasitics justifies for functional paths.

Fix
---

After leaf balancing, ``flow/scripts/scan_restitch.tcl`` stitches the chains again. Each of the fifteen
``clk`` chains keeps a strip of the die, as before, and the ``pclk`` chain its flops, but each is walked one
leaf at a time: a leaf's flops stay together in the strip's order, and the leaves follow the order of their
centres. Chain heads stay behind their ports' buffers and tails on their ``scan_out`` gates. Buffers left
without a load on the old hops are removed. The margin is kept at 15 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Second full pass
     - Third full pass
   * - Scan hops between different leaves
     - 13,886 of 17,131
     - 4,183 of 17,134
   * - Hold endpoints repaired
     - 10,664
     - 3,595
   * - Hold buffers inserted
     - 11,997
     - 6,915

The third pass's figure also covers the ``scan_in`` port paths, which the flow now times (they were held by
case analysis before). The two passes differ in netlist and floorplan too (the equivalence and power-grid
records), so the change in buffers is not the restitch's alone. The endpoints of the third pass's buffers were
not classified again.
