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

Fourth attempt: trunk cells spaced, trunk held, nets repaired alone
-------------------------------------------------------------------

The three attempts above all worked on the route. This one starts from where the length comes from.

The fourth pass's 253.5 um, piece by piece
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/trunk_segments.tcl`` reads every trunk wire below M6 as the rule audit does, joins segments that share
an end point into pieces, and gives each piece the first cause that fits. It reproduces the audit's figure on the
fourth pass's ``5_route.odb``, rebuilt from d955837 with an empty build folder (it printed the same stage figures
as the fourth pass).

.. list-table::
   :header-rows: 1

   * - Cause
     - Nets
     - Pieces
     - um below M6
   * - Two or more trunk cells of one net joined on M2 to M5
     - 160
     - 211
     - 239.98
   * - One pin's escape to an M6 landing beyond its allowance
     - 9
     - 11
     - 12.27
   * - A step below M6 between two M6 points, with no pin of the net
     - 7
     - 8
     - 1.28
   * - Inside a reserved band, or not resolved
     - 0
     - 0
     - 0

Joins are 95% of the length. Of the 211 joined pairs, 173 are cells of one net whose 0.5 um allowances touch
(median gap 0.54 um): tree buffers beside the buffers that they drive, split copies beside their originals, delay
buffers at their leaf's corner and dummy loads beside tree buffers. Only one escape starts at a pin beside an M5
strap. Piece ends lie 408 times inside the allowance of another trunk cell, which is how the cell windows of the
second attempt chained.

Trunk spacing in the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``space_trunk_cells`` (``flow/scripts/trunk_cells.tcl`` at cdba79f) runs twice in the tree stage: after the tree and its heavy
nets are built, and again after leaf balancing for the delay buffers that it adds. It moves each trunk cell, if it
must, to the nearest site where

- no cell of one of its trunk nets lies within 1 um of it (20 sites, so the allowances never touch),
- no other trunk cell in its row or the rows beside it lies within 1 um in x,
- no trunk pin lies within 0.15 um of an M5 strap, whose via column would block the straight stack to M6,
- it is clear of the reserved M7 bands,

and makes it FIRM, so that later legalization moves the other cells. Leaf gates and buffers go first, since a leaf
moved from its flops lengthens its leaf net, then the tree and delay buffers, then the dummy loads. The tree
builder's dummy loads were kept.

``scripts/trunk_spacing.tcl`` (``make trunk-spacing``, on ``4_cts.odb``; among the own checks in the attempt's flow) reports the closest trunk
cells of one net, every pair whose allowances touch, and every trunk pin beside an M5 strap. On the fourth pass's
tree it fails:

.. code-block:: text

   Trunk nets: 902, trunk cells: 4466, trunk pins: 5366
   Closest trunk cells of one net: clkbuf_3_4_0_clk and clkbuf_5_19_0_clk, 0.000 um apart
   Touching allowances, cells of one net: 4387
   Touching allowances, cells of different nets in one row or adjacent rows: 1295
   FAIL allowances: 4387 pairs of one net and 1295 of different nets touch
   M5 straps: 218; trunk pins within 0.15 um of one: 977
   FAIL stack_columns: 977 trunk pins under or beside an M5 strap

``make check-cases`` also runs it on a copy of the tree in which one trunk load is moved to abut another of its
net, where it must fail.

Trunk routing
~~~~~~~~~~~~~

- The trunk pass opens windows of 0.3 um around each trunk pin, as in the third attempt, and the spacing keeps
  those of one net apart.
- Up to three repair passes follow. Each finds the trunk nets that still have wire below M6, takes their wires
  out and routes them alone, with windows around their own pins only and the rest of the trunk held.
- The full route and every ECO route hold the trunk: each shape of its wires becomes an obstruction, its nets are
  special and their wires detached meanwhile, and a digest of the wires before and after must match. The access
  points that an earlier route stored are cleared first, since the router crashed (signal 11 while writing access
  points) on a routed database with special nets that still had them.

Trials on the fourth pass's placement, with the first version of the spacing (tree buffers first, six threads):

.. list-table::
   :header-rows: 1

   * - Database
     - ``clk`` trunk below M6
     - Notes
   * - after the trunk pass
     - 26.84 um on 54 nets
     - 0 violations; 9 joins (12.19 um, no pair with touching allowances, median gap 1.35 um), 11 escapes
       (4.84 um), 49 steps between M6 points (9.81 um), 139 piece ends inside other trunk cells' allowances
   * - after repair 1 and 2
     - 54 nets, then 8 (2.25 um), then 0
     - 0 violations in each; the rule audit reads 0.00 um, padding and bands pass
   * - after the full route, from the trunk pass without repair
     - 26.84 um on 54 nets
     - 0 violations; the digest of the trunk's wires unchanged, so the full route no longer adds any

The remaining steps below M6 after the trunk pass pass through the windows of other trunk cells, which is why the
repair opens only the repaired net's own windows.

Full pass
~~~~~~~~~

The change was run as ``make signoff`` from a clean checkout of cdba79f with an empty build folder, at eight
threads. Synthesis, floorplan and placement printed the fourth pass's figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - What the tool printed
   * - Clock tree
     - first spacing: 3,986 trunk cells, 2,618 moved (15.5 mm in all, at most 30.0 um); 1,665 delay buffers
       (480 in the fourth pass); second spacing: 5,651 trunk cells, 1,750 moved; 941 hold buffers (7,240);
       setup -3.0 ps after legalization (-11.7); slow-corner latest arrival 327.9 ps (295.4), estimated
   * - Trunk pass
     - 2,087 trunk nets (902), 7,738 pin windows, 2,355 pairs of windows of different cells meeting; 0 violations
   * - Repair passes
     - 153 nets with wire below M6, then 25, then 2, then none; 0 violations in each
   * - Full route
     - 0 violations; the trunk's wires unchanged
   * - First ECO round
     - extracted before: setup -30.9 ps at SS (fourth pass -2.8 ps), hold +7.3 ps (SS) and -2.7 ps (FF), 69
       endpoints under zero; setup repair stopped on ``RSZ-0074`` (a net whose global route reaches 1 of its
       4 pins), and the stage with it

The rule audit on that ``5_route.odb``:

.. code-block:: text

   clk: 2081 trunk nets, 3327 leaf nets
     trunk wire below M6: 0.00 um, pin access below M6: 1268.37 um
   pclk: 6 trunk nets, 16 leaf nets
     trunk wire below M6: 0.00 um, pin access below M6: 3.90 um
   PASS trunk_layers: 0 um of trunk wire below M6
   PASS padding: 0 of 33377 listed instances without padding
   PASS reserved_bands: 0 M7 shapes in the reserved bands

``make trunk-spacing`` on its ``4_cts.odb`` passes: the closest cells of one net lie 1.080 um apart, no
allowances touch and no trunk pin lies beside an M5 strap.

The trunk is therefore clean on the routed database, but at cdba79f the pass stopped in the first ECO round.
The worst path at the ECO's start runs between two ``u_window`` registers whose clocks moved apart: the launching leaf arrives at
284.7 ps and the capturing one at 238.7 ps (after a delay buffer), so 46 ps of skew lie against a path of
1,185 ps. On the extracted parasitics the slow-corner arrivals at the register clock pins spread from 221.9 to
328.3 ps. Spacing moved leaf gates away from their flops (in a trial of the same order on the fourth pass's
balanced tree, the 2,246 leaf gates moved 4.0 um on average, 11.6 um at the 90th percentile and up to 30 um), and
balancing the later leaves took 1,185 more delay buffers, whose extracted delays differ from the estimate that
balanced them. The per-cell moves of the full pass itself were not read.

Continuation after an ECO change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO scripts were changed to repeat setup repair without buffering when rebuffering stops on
``RSZ-0074``. The change was made on a side branch that is not in the project's history; the same repetition
is on main since 1c49b35, as a fallback that the log names. ``make signoff`` was run again in the same checkout
and build folder, and every stage up
to routing was found unchanged by its content stamp. Setup repair without buffering resized 37 cells, 31 of them
to a faster threshold, and the extracted setup at the start of the second round was +0.8 ps. The rest of the
pass is in the fifth full pass record.

- Every own check passes on the final database: the rule audit reads 0.00 um of trunk wire below M6 with
  padding and bands clean, and the trunk spacing check passes on the tree stage's database.
- Sign-off fails on one check, clocks: clock-pin slew at TT is 60.922 ps against 60 ps on 3 of 17,296 pins
  (``u_csr/g_slot[7].width_m1[6]$_DFF_P_/CLK`` the worst), in both modes. Release 1.1 read 41.6 ps.
- The own clock report reads insertion 261.4 to 328.3 ps and skew 67.0 ps at SS (287.2 ps at most and 42.2 ps
  in the fourth pass), inside their limits but worse.

The trunk meets the layer rules, but the spaced tree gives back clock-pin slew, skew and insertion delay, so
the pass is not signed off and release 1.1 stays the released database. The flow is back at release 1.1's
scripts (identical to d955837); the attempt's flow stays at cdba79f. What is left to try: spacing that keeps
each leaf gate within a few microns of its flops (leaf cells spaced only against cells of their own net, with
dummy loads and delay buffers moved instead), a leaf gate sized up where its leaf net grew, and leaves balanced
on extracted clock parasitics after routing.
