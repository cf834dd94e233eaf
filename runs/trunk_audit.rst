Trunk wire below M6
===================

The rule audit of the second full pass failed on one count: 956.4 um of trunk wire below M6 on 428
``clk`` trunk nets and 9.6 um on 3 ``pclk`` nets, beyond 0.5 um of their pins, although the trunk's
global-route guides lie on M6 and M7 only.

Reading the segments
--------------------

A scratch script decoded every wire of the trunk nets in ``5_route.odb`` and in the final database, with
the audit's definition of the trunk and its 0.5 um pin-access allowance, and joined the pieces below M6
through shared points and vias. It reproduced the audit's figures.

- The segments are the same in both databases, so the ECO adds none. All come from the detailed route.
- There are 578 pieces, with a median of 1.15 um and none over 10.4 um. M3 carries 697.6 um of them, M4
  136.7 um, M2 80.0 um and M5 51.7 um.
- 77 to 92% of the length lies inside the footprint of the trunk's own global-route guides, which hold a
  full M1 to M6 stack at every pin gcell. The router seldom left its guides. It linked pins or reached a
  free M6 track inside those stacks.
- Row crowding explains little: 17 to 21% of trunk input pins have a piece at row occupancy 0.4 to 0.9.
  The kind of cell matters more: 5% of clock-gate clock pins, 32% of the BUFx2 inputs (delay and leaf
  buffers), 42% of the tree builder's dummy loads.

.. list-table::
   :header-rows: 1

   * - Cause
     - Nets
     - Pieces
     - um below M6
   * - Two or more trunk pins of one net joined on M2 to M5 (tree buffer outputs beside their split
       copies, delay buffers placed at their leaf's corner, dummy loads beside tree buffers)
     - 240
     - 291
     - 585.4
   * - One pin's escape to an M6 landing offset from it, at the end of a guide
     - 170
     - 178
     - 240.2
   * - A link between two M6 points with no pin
     - 33
     - 37
     - 41.6
   * - Inside a reserved band, where M7 is blocked
     - 19
     - 26
     - 27.8
   * - Not resolved by the script
     - 44
     - 46
     - 71.2
   * - Re-routing in the ECO
     - 0
     - 0
     - 0

A second cause lies in how the two global routes are run. The signal nets are routed with the trunk set
special, and the trunk with the signal nets set special, so each counts the M6 and M7 capacity that the
other then uses.

Fixes, not yet run
------------------

The third full pass was started before this diagnosis could be turned into a tested change, so its trunk
is routed as in the second pass. The fixes, in the order we expect them to pay:

- Route the trunk alone first, after the last legalization, with its detailed route kept to M6 and above
  except for the pin stacks, and route the signal nets around its fixed wires. Whether the detailed router
  gives pin access under a bottom routing layer of M6 must be tried on a copy. A trial on the second
  pass's database passed 8.5 GB in its first iteration on one thread and was stopped.
- Keep trunk pins of one net apart: delay buffers one gcell (about 0.6 um) from their leaf cell on the
  side away from its flops, padding on trunk cells, and a tree built without dummy loads.
- Count the trunk's guides in the signal nets' global route, or lower the M6 and M7 adjustment by the
  trunk's share (16,035 um of guides).

The audit's reading of pin access (segments within 0.5 um of a pin on the net) is written in the plan's
layer rules. It is not widened.
