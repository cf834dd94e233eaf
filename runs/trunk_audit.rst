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

Fifth attempt: leaves kept at their flops
-----------------------------------------

The fourth attempt cleared the trunk but moved leaf gates from their flops, and sign-off then failed clock-pin
slew. This attempt keeps the route of the fourth and changes the tree stage. It runs under the flow setting
``SPACED_TRUNK`` (default 0, release 1.1's flow).

- A leaf (a clock gate or leaf buffer that drives a cluster) stays within 2 um of the place that the tree gave it.
  Tree buffers, split copies, delay buffers and dummy loads move around the leaves, a delay buffer within 3 um of
  its leaf.
- A leaf or delay buffer that finds no site more than 1 um from its net's cells takes one 0.65 um away, or one
  within 3 um where its pins keep 0.6 um in x from the pins of its net in the rows beside it, so that the 0.3 um
  pin windows of the trunk pass cannot meet. The few left over are counted as crowded.
- A leaf whose net grew over the 7 fF cluster budget is sized up, and leaves are balanced after the last move.
  Each round of delay buffers is spaced and legalized before the next round reads the arrivals.
- The tree stage prints the moves by class and ends on the clock budgets (TT clock-pin slew 55 ps, SS skew 60 ps
  and insertion 320 ps), read on placement estimates. It fails on a miss.
- Repair passes take nets in groups whose pin windows stay 1 um apart, since the windows of nets repaired
  together chained as those of the trunk pass do. Up to ten passes run.
- A clock ECO stage after routing judges the leaves on extracted parasitics.

Trials
~~~~~~

All trials started from the fifth pass's ``3_place.odb`` (the same placement as every run below) at eight
threads. Moves are from the place where spacing first saw the cell.

The first version searched delay buffers as far as tree buffers, and spacing took them up to 25.65 um from
their leaves. With the cross-net rule, balancing diverged: the latest arrival rose from 306 to 424 ps in five
rounds, and 3,196 leaves took a buffer in the last one. Without it, 2,351 delay buffers were added and
legalization failed the padding check, since trunk cells of different nets were let abut. Delay buffers were then
held within 3 um of their leaf, trunk cells kept two sites apart, and each cell searched from where it stood.

.. list-table:: Tree stage and trunk pass, second and third versions
   :header-rows: 1

   * - Figure
     - A, cross-net rule
     - B, no cross-net rule
     - C, third version, cross-net rule
     - D, third version, no cross-net rule
   * - Leaves moved (mean, 90th pct., largest)
     - 1,869 (0.95, 1.89, 2.00 um)
     - 1,804 (0.96, 1.89, 2.00 um)
     - 1,958 (1.05, 1.89, 8.86 um)
     - 1,889 (1.06, 1.89, 8.86 um)
   * - Tree buffers moved (mean, 90th pct., largest)
     - 420 (6.03, 15.01, 29.49 um)
     - 420 (3.70, 7.55, 24.97 um)
     - 420 (6.10, 14.78, 29.49 um)
     - 420 (3.79, 7.83, 24.97 um)
   * - Dummy loads moved (mean, 90th pct., largest)
     - 223 (10.51, 22.31, 29.52 um)
     - 223 (7.91, 16.41, 29.52 um)
     - 223 (11.46, 24.77, 39.52 um)
     - 223 (8.28, 20.62, 29.52 um)
   * - Delay buffers (mean move, largest)
     - 671
     - 278
     - 749 (1.59, 2.97 um)
     - 279 (1.50, 2.97 um)
   * - Leaves and delay buffers nearer than 1 um, crowded, without a site
     - 361, 138, 12
     - 252, 142, 12
     - 443, 3, 0
     - 348, 3, 0
   * - Estimated TT clock-pin slew, SS insertion, SS skew
     - 37.2, 305.3, 40.8 ps
     - 38.1, 299.2, 41.0 ps
     - 37.2, 305.8, 41.9 ps
     - 38.1, 299.2, 41.0 ps
   * - After the trunk pass
     - 126 nets, 138.72 um
     - 97 nets, 121.82 um
     - 111 nets, 126.31 um
     - see the full pass
   * - After each repair pass (nets left)
     - 75, 39, 17 (grouped, three passes)
     - 41, 33, 30 (all at once); grouped: 65, 35, 16, 5, 1, 0
     - 63, 31, 13, 6, 2, 1 (1.40 um left after six)
     -

The twelve leaves without a site in the second version lay under reserved bands, where no site within 2 um is
free; the third version searches further for those only (8.86 um at most). In C and D the 90th percentile of
leaf moves is 1.89 um, against 11.6 um in the fourth attempt's tree, and the delay buffers are 749 and 279,
against 1,665.

B's trunk repairs, all nets at once, stalled at 30 nets. The segment reader on its second repair put 40.99 of
42.58 um on joins between cells of one net, 14 of 34 pairs with touching allowances and the median gap 1.080 um,
and 97 piece ends inside another trunk cell's allowance: the windows of nets repaired together chained. With the
repair passes grouped, the same trunk pass reached 0.00 um in six passes without the cross-net rule. That rule
therefore goes (``TRUNK_CROSS_NET = 0``). It also cost 3.7 um of mean tree-buffer move more, 470 more delay
buffers and 6.6 ps of estimated insertion delay. C, the full pass with the rule, was stopped when its full route
was killed for memory beside the other runs, after its six repair passes had left 1.40 um on one net that had
waited for its group, so the passes were raised to ten.

ECO faults of the fifth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These were read on the fifth pass's build folder, with its ``5_route.odb``, ``6_eco1_placed.odb`` and logs,
and on release 1.1's rebuild for comparison.

- ``RSZ-0074`` stopped setup repair on ``u_window/_00267_``, the net from
  ``u_window/requested[14][8]$_SDFF_PP0_/QN`` to four loads. The net's detailed wire reaches all four. Nothing
  of the trunk hold was left in the database (8 obstructions, as in release 1.1's, and only the supply nets
  special), and the error came back at the same net and grid after every guide was cleared and after a fresh
  global route. Rebuffering takes a routed net's tree from the global router, which derives it from the
  detailed wire, and for this net that tree reached only the load in the driver's own gcell. Why the
  conversion fails on this net was not found. The ECO now makes placement estimates before it reads the
  extracted parasitics, so that rebuffering builds Steiner trees. Setup repair without buffering stays as a
  fallback that the log names. The fix was not run on the fifth pass's database to the end of a repair,
  because the global router crashed (signal 11 in ``mergeSegments``) in most sessions of that test.
- ``DRT-1231`` stopped the first ECO route on ``u_csr/g_slot[5].cr_base[22]$_DFF_P_/SE``. No trunk wire lies
  below M6 within 1 um of it, no cell within 3 um was moved or resized (one new hold buffer stands 1.4 um away,
  two rows up), and the M5 straps over its end are the same as in the routed database. The second session,
  which had destroyed only the signal wires within 2 um, routed clean. The trunk hold had cleared the stored
  access points of every pin in the design, while an ECO keeps most wires, which end at those points, so an ECO
  route now clears them on the trunk's pins only. The clock ECO trial below ran its ECO route that way with no
  violation and no ``DRT-1231``, but the sixth pass's first ECO route stopped the same way on
  ``u_csr/g_slot[13].luma_base[16]$_DFF_P_/SE``, another scan-enable pin of a ``u_csr`` flop, with the change
  in place. The cause is therefore not established. The route's second session, which destroys the signal
  wires within 2 um of the pin, still routes it.
- "145 cells added, 0 nets routed again": the 145 cells are hold buffers (``RSZ-0032`` printed 1 after
  ``RSZ-0064``), besides 37 resized cells. A trial showed that resizing, buffering and legalization keep the old
  wires and that ``global_route -end_incremental`` removes the wire of every net they touched and routes it
  again globally. The stage routed the nets again; the count read wires that repair had already removed. It
  now counts the nets on added or resized cells and, after the global route, those left without wire.
- Hold buffers at the tree stage did not fall from 7,240 to 941. ``RSZ-0032`` printed 941 after ``RSZ-0064``,
  but the fifth pass's tree holds 7,563 hold buffers (release 1.1: 7,240), for nearly the same hold to repair
  (-17,428 against -17,290 ps in total). This attempt's trees hold 5,379 (C) and 5,509 (D), counted by name.

Clock ECO trial
~~~~~~~~~~~~~~~

The clock ECO stage was run on the fifth pass's ``5_route.odb``, which misses the budgets. It sized up 12
leaves (3 for slew, 9 late), the ECO route held 2,076 trunk nets unchanged and left 0 violations, and one
repair pass took the 9 trunk nets left with 10.84 um below M6 to zero, with 20,890 neighbouring nets' wires held
as 1,170,626 obstructions. The rule audit then passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Budget
   * - Clock-pin slew, TT
     - 60.9 ps, pins of 3 leaves over 55 ps
     - 52.3 ps, none over
     - 55 ps
   * - Insertion, SS
     - 328.3 ps
     - 325.5 ps
     - 320 ps
   * - Skew, SS
     - 66.9 ps
     - 64.1 ps
     - 60 ps

One round closes slew there but not insertion or skew. Two faults were found on the way and fixed before any
full pass reached the stage: a repair of 159 nets at once ran 53 stubborn-tile iterations, so the ECO route now
routes the changed nets and only those left below M6 are repaired alone, and the repair pass had dropped the
wires of every other net, which the router does for special nets, so they are now detached and attached again.

Full pass
~~~~~~~~~

The sixth full pass (``runs/full_pass6.rst``) ran the fifth attempt without the cross-net rule. After the trunk
pass 104 nets held 127.09 um below M6; seven of the ten repair passes took it to 0.00 um, the full route and
every ECO route left the trunk unchanged, and the clock ECO found every leaf within its budgets on the extracted
parasitics (TT clock-pin slew 40.4 ps, SS insertion 290.7 ps and skew 45.4 ps). The rule audit reads 0.00 um on
the final database, and sign-off ends SIGNOFF PASS (28 passed) with clock-pin slew at 40.4 ps. The setting's
default is now 1 and the pending row is closed. Release 1.2 still needs the clean-checkout run and the release
run.
