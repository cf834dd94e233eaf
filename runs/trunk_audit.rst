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

Fixes proposed after the third pass
-----------------------------------

The third full pass was started before this diagnosis could be turned into a tested change, so its trunk
is routed as in the second pass. The fixes, in the order we expected them to pay:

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

Second attempt: the trunk routed alone in detail
-------------------------------------------------

The route stage now routes the trunk in detail before any other net. After the trunk's global route on M6
and M7, a session of its own runs ``detailed_route`` with every other net special and its guides held aside,
and with obstructions on M2 to M5 everywhere except within 0.25 um of the trunk's cells and ports. The full
detailed route then runs in a second session on that database and keeps the trunk's wires. Two sessions are
needed because a second ``detailed_route`` in one session keeps the first call's net list (``DRT-0218 Guide
is not connected to design`` on the nets that had been special).

Variants tried on the third pass's ``5_route_global.odb`` at four threads, with the trunk alone:

- The stage's own options: 1,923 um of trunk wire on M2 to M5, pin access included, after the first
  iteration, against 2,292 um in the third pass. Routing the trunk alone changes little by itself.
- ``set_routing_layers`` M6 to M7 for the trunk pass (``-bottom_routing_layer`` is refused as deprecated,
  ``DRT-0509``): the router has no via stack from the pins up to M6, reports ``DRT-0255`` on 145 pins and
  passed 17 GB in its first iteration. Stopped.
- Trimming the trunk's guides below M6 to each pin's gcell: nothing to trim, as every M1 to M5 guide of the
  trunk is already one gcell.
- Obstructions on M2 to M5 outside the trunk's cells, 0.25 um around: the trunk pass converged (409, 12, 2,
  0 violations, 15 min, 13.2 GB) with 125.5 um below M6 on 108 nets, and after the full route 142.1 um on
  114 nets and ``pclk`` none. This is the change now in the stage.
- Obstructions outside each trunk pin's shapes, 0.15 um around: 750 um on M2 to M5 against 1,344 um, but
  1,154 violations after the first iteration (202 of them M5 spacing), so the windows may be too tight for
  pin access. Stopped for time.

In the fourth full pass the trunk pass took 8.7 minutes at eight threads with no violation left, and the full
route 30.6 minutes with none (peak 16.8 GB). The rule audit on ``5_route.odb``:

.. code-block:: text

   clk: 896 trunk nets, 3327 leaf nets
     trunk wire by layer (um): M2 512.2, M3 751.1, M4 310.5, M5 174.0, M6 4834.0, M7 4594.2
     trunk wire below M6: 253.53 um, pin access below M6: 1494.39 um
   pclk: 6 trunk nets, 16 leaf nets
     trunk wire below M6: 0.00 um, pin access below M6: 8.89 um
   FAIL trunk_layers: clk trunk has 253.53 um below M6 on 170 nets

On the trunk pass's own database it read 235.65 um on 165 nets, so the full route added 17.9 um where it
took up trunk nets again without the obstructions. The rest lies inside the open windows. Rows are 0.27 um
apart, so the windows of trunk cells in neighbouring rows overlap and chain, and through them the router
still joins two pins of one net (about 40% of the length on the third pass's data) or passes more than 0.5 um
from a cell inside a neighbour's window.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` trunk below M6
     - ``pclk`` trunk below M6
   * - second full pass
     - 956.4 um on 428 nets
     - 9.6 um on 3 nets
   * - third full pass (trunk's global route alone on M6 and M7)
     - 739.4 um on 331 nets
     - 7.3 um on 7 nets
   * - trial on the third pass's data, trunk routed alone in detail
     - 142.1 um on 114 nets
     - 0
   * - fourth full pass, the same
     - 253.5 um on 170 nets
     - 0

What is left to try: windows per pin that do not chain, with their margin set from the pin-access failures
of the 0.15 um trial; keeping the full route from taking up trunk nets (marking them fixed, or a check and
repair pass after it); and keeping the trunk pins of one net apart in placement. The audit's 0.5 um reading
of pin access is unchanged.

Third attempt: windows around each trunk pin
--------------------------------------------

The trunk pass was run again on the fourth pass's ``5_route_trunk_guides.odb`` with the windows drawn around
each trunk pin's shapes instead of each trunk cell (a copy of the stage's script, seven threads each, the two
margins side by side):

.. list-table::
   :header-rows: 1

   * - Window around each pin
     - Trunk pass
     - ``clk`` trunk below M6 after the trunk pass
   * - cell outline + 0.25 um (fourth pass, in the flow)
     - 0 violations, 8.7 min at eight threads
     - 235.65 um on 165 nets
   * - pin shapes + 0.3 um
     - 246, 12, 12, 5, 4, 2 violations, then 2 or 3 until iteration 64; 17.6 min, 16.2 GB
     - 190.75 um on 139 nets (M2 463.4, M3 725.0, M4 283.7, M5 162.0 um of wire with pin access)
   * - pin shapes + 0.2 um
     - 531 violations after the first iteration, 82 after the fourth; the process then grew to 32.9 GB and
       was stopped by the kernel (signal 9)
     - not measured

Windows per pin cut the figure by a fifth at the trunk pass but do not bring it near zero, and a tighter margin
leaves pins without access. The rest was not read segment by segment. The full route was not run on the 0.3 um
result, since it left two violations in the trunk and the full route takes trunk nets up again. The flow keeps
the cell windows.
