Routing the clock trunk on M6 and M7
====================================

The trunk must run on M6 and M7 only, while every other net routes on M2 to M7. The global router
of this OpenROAD has one signal range and one clock range, and gives the clock range only to nets
that it takes for non-leaf clocks. A net counts as a leaf when any load is a register clock pin,
and a clock gate's clock pin is one, so most trunk nets of our tree (which end at leaf gates) would
get the signal range. The router has no per-net layer range (``global_route``,
``set_routing_layers``, ``set_nets_to_route`` and the ``grt::`` commands were read for one).

Mechanism
---------

``flow/scripts/route.tcl`` routes in two global passes, each with the other pass's nets set aside
as special, which the router skips:

- The trunk nets are found by walking from the ``clk`` and ``pclk`` pins through buffers and
  inverters, and a net is trunk while none of its loads is a flop or SRAM clock pin. The tree
  builder's dummy loads (``clkload*``, CKINVDCx20 with the output open) count as tree cells.
  The first version of the walk stopped at them and found 117 of the 306 trunk nets.
- Pass one routes every other net on M2 to M7, and repair at global route follows with
  incremental routing. The trunk stays special throughout, so no repair step reroutes it.
- Pass two routes the trunk alone with both ranges at M6 to M7.
- The router keeps each net's guides until it routes that net again, so after pass two the
  database holds the trunk's M6 and M7 guides beside the other nets' guides. We checked this on
  the tree of an earlier netlist: after both passes the trunk had guides on M6 (3,877) and M7
  (3,425) and on no other layer, and the other nets kept theirs.
- Detailed routing then routes every net from those guides.

First run
---------

.. code-block:: text

   trunk: 306 nets
   Total          4763375       1235292           25.93%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 915066 um
   ...
   Total          1192800         22275            1.87%             1 /  2 / 34
   [INFO GRT-0018] Total wirelength: 16275 um
   [ERROR GRT-0116] Global routing finished with congestion.

Pass one routed without overflow. The trunk pass overflowed in 34 gcells (one on M6, two at most
on M7). Of the 4,072 pins on trunk nets, 1,129 belong to cells under a reserved M7 band. Such a
pin can leave its band only on M6, so where several of them sit in one band and need a vertical
step, M7 has no track for it. This is the finding of the trunk layer record, now at the scale of
the full tree.

The second run lets the trunk pass through with ``-allow_congestion`` and leaves the judgment to
the rule audit on the routed database. The fix of the cause belongs to the clock tree script:
leaf gates, leaf buffers and the tree's own buffers must be moved out of the bands' x ranges
before legalization (at most 3.8 um, half a band), so that every trunk pin has M7 tracks beside
it. That was not yet run.

Second run
----------

The second run repeated pass one and repair with the same figures, and then the trunk pass:

.. code-block:: text

   Total          1192800         22275            1.87%             1 /  2 / 34
   trunk guides by layer (um): {M6 9265} {M7 7010}
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The trunk's guides lie on M6 and M7 only. Detailed routing refused the layer flags of the old
interface, so the script now sets the range back to M2 to M7 after the trunk pass (detailed
routing reads it from there) and calls ``detailed_route`` without them. The run was resumed from
the database that the script saves after repair at global route, with the trunk pass and
detailed routing of the corrected script. Its first pass of detailed routing ended as follows.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37685.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   3764    136    847     27    309      7     21      1     27      5     45
   eolKeepOut           0  12348      0   1411      0    962      0     18      0      6      0      9
   Total wire length = 756964 um.
   Total wire length on LAYER M6 = 59221 um.
   Total wire length on LAYER M7 = 5866 um.

Most of the first pass's markers are end-of-line keep-outs on M2, which the later passes of the
router usually clear.
