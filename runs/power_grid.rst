Power grid without stacks in the bands
======================================

The second full pass failed grid, ir and drc on the power grid. Sign-off's grid check found 94 M6
shapes of each supply net cut off from the rest, one under each M8 strap inside the band centred at
``W / 16``, so the drop was not computed. Its DRC reported ``M6.W.2`` (M6 at most 640 nm tall) 157 times
in the 77 windows it ran, at the M5 strap pitch under the M8 straps.

Cause
-----

Both came from the stacked vias from M5 to M8. pdngen drew a stack at every crossing of an M5 strap
with an M8 strap, and the floorplan script then deleted the vias of those inside the bands. The M6
pads that pdngen draws beside each stack as wires of their own stayed behind, cut off. Every stack
also took the full 1.6 um height of its M8 strap on M6. Read back from the floorplan database:

.. code-block:: text

   via M5-M6: 359   via M5-M6 inband: 94
   M6 box heights (dbu): w1574 359 1574 359 1552 359

Attempts
--------

- Band obstructions on M7 before pdngen, so that it would leave the bands alone. pdngen keeps its stacks
  out, then tries to feed the straps in the bands another way and stops with ``[ERROR PDN-0179] Unable to
  repair all channels``. Obstructions on M6 and on M8 stop it the same way.
- A second pdngen call for the straps in the bands. It draws the core grid again, so every rail is doubled.
- The grid as built now (``flow/scripts/floorplan.tcl``):

  - The core's M5 straps are drawn as one set for each gap between bands, centred in it, at least 0.3 um
    clear of the band. Only those join M8, so no stack is drawn in a band.
  - Each band gets one strap pair over its centre, fed only through the rails. It is a copy of the nearest
    full-height pair west of the band with its rail vias, moved by a multiple of 0.432 um, and left out
    over macro halos.
  - Each bank has a macro grid of its own whose straps stop short of a band that crosses it.
  - Stacks have six rows of cuts at an 80 nm pitch (``add_pdn_connect -max_rows 6``), so their M6 and M7
    pads are 454 nm tall.
  - The script stops if any supply shape on M6 or M7 lies in a band.

The first full-size floorplan of the new grid stopped on that last test, on a stack at x = 132.9 um in the
band at ``9W / 16``. The west column's data channel lay wholly under that band, so its rows could only be
fed from a strap in the band, and pdngen's channel repair drew one with its stack. The plan asks for the
channels to lie clear of the bands. The data array now starts 9 um further west, so that the west
channel ends 0.5 um short of that band and the east channel lies between the next two. The bands at
``11W / 16`` and ``13W / 16`` now cross banks 2, 3, 6 and 7, whose M4 supply pins carry the supply under
them.

Result
------

Checked on the floorplan of the second pass's netlist (not yet on a routed design): ``check_power_grid``
reports every shape of VDD and VSS connected, and ``signoff run --only grid,drc`` on a scratch
configuration pointing at that floorplan and its GDS gave:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 110 s
   FAIL  drc          2 of 3 items passed, 992 s
           fail gds/cells: 97671 cells differ between the GDS and the database ...
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
           note: 13674 markers lie in 6 rules that stock blocks break too, and are not judged

The ``gds/cells`` miss is the floorplan's: its cells are not placed yet, so they are not in its GDS. The
rules item passed. The markers not judged were ``V4.M5.AUX.2`` (8,772), ``V2.M3.AUX.2`` (3,562),
``V5.M6.AUX.2`` and ``V7.M8.AUX.2`` (660 each), ``M9.S.8`` (11) and ``M8.S.8`` (9).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second full pass
     - New grid (floorplan)
   * - Stacked vias in the bands, per net
     - 94 deleted after pdngen, pads left
     - 0 drawn
   * - M6 shapes cut off, per net
     - 94
     - 0
   * - M6 pad height of a stack
     - 1.574 um
     - 0.454 um
   * - ``M6.W.2`` markers (77 windows)
     - 157
     - 0
   * - M5 straps in the bands
     - fed by rails, pads of removed stacks beside them
     - one pair a band, fed by rails only
   * - sign-off grid
     - fail
     - pass (7 of 7)

Static IR drop is first computed in the third full pass, on the routed design; its record gives the drop
on each rail and on the straps in the bands. The 307 windows that the deck did not draw were not checked.

Static IR drop, second attempt
------------------------------

The third full pass computed the drop for the first time: 3.66% on VDD (25.6 mV) and 3.64% on VSS (25.5 mV)
against 3%, worst at the tag banks, with the data banks next (17.9 mV at bank 6).

Sign-off loads each bank with its Liberty power on the workload (2.29 mW a tag bank, 2.30 mW a data bank)
plus the limit's figure, so a tag bank draws 4.29 mW and a data bank 7.30 mW. The first attempt's grid fed a
tag bank through three M5 straps 120 nm wide, each joined to M8 by one stack of a single column of six cuts,
at the bank's far edge from its other row. The current ran the full 10 um of a thin strap and then through six
cuts per via level.

To judge grids before a full pass, ``flow/scripts/grid_estimate.tcl`` puts every cell of a routed database
where it stands onto a new floorplan's grid and loads it with the power from the sign-off run's
``power/instances.tsv``, plus the limit's figure for each bank. On the third pass's own floorplan it gave
3.66% and 3.64%, sign-off's figures. Variants, each from the floorplan stage with one change:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - third pass (bank straps 0.12 um, M8 and M9 at 21.6 um)
     - 3.66%
     - 3.64%
     - tag banks 1 and 3
   * - M8 and M9 at 10.8 um
     - 2.97%
     - 2.61%
     - tag bank 1
   * - the same, with core straps 0.216 um wide
     - 2.97%
     - 2.61%
     - tag bank 1
   * - bank straps 0.408 um (five-column stacks)
     - 2.43%
     - 2.50%
     - tag banks 1 and 3
   * - bank straps 0.408 um, M8 at 10.8 um
     - 2.41%
     - 1.95%
     - tag bank 1
   * - bank straps 0.408 um, M9 at 10.8 um
     - 1.84%
     - 1.96%
     - logic at (125.9, 127.7), tag bank 3
   * - bank straps 0.408 um, M8 and M9 at 10.8 um
     - 1.55%
     - 1.42%
     - tag bank 1

The core straps' width changed nothing, so the logic's grid was not the limit. The last row is the grid now
built. M8 and M9 carry no signals, so their density costs no routing; the wider bank straps take M5 over the
banks, where no cell stands, and their stacks are 408 nm wide on M6 and M7 (M7 allows 640 nm, and the widths
avoid the multiples of 48 nm and 64 nm that M5.W.3 and M7.W.3 forbid). The new floorplan passed sign-off's
grid check (7 of 7), and its DRC rules item on the sampled windows (77 of 384). The markers that it does not
judge, as stock blocks break them too, rose with the cut count: ``V4.M5.AUX.2`` 11,656, ``V2.M3.AUX.2`` 3,562,
``V5.M6.AUX.2`` and ``V7.M8.AUX.2`` 2,292 each, ``V6.M7.AUX.2`` 870 (new), ``M9.S.8`` 21 and ``M8.S.8`` 14.
Its ``gds/cells`` item failed as before, since a floorplan's cells are not placed.

In the fourth full pass, on the routed design, sign-off read:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1164 s
           note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 22 pin shapes on M9

.. list-table::
   :header-rows: 1

   * - Rail
     - Third pass
     - Estimate on the new floorplan
     - Fourth pass, sign-off
   * - VDD
     - 3.66% (25.6 mV), tag bank 1
     - 1.55% (10.9 mV), tag bank 1
     - 1.55% (10.9 mV), tag bank 1
   * - VSS
     - 3.64% (25.5 mV), tag bank 3
     - 1.42% (9.9 mV), tag bank 1
     - 1.42% (9.9 mV), tag bank 1

The estimate used the third pass's placement and power, and the fourth pass's total power (103.1 mW against
102.3 mW) and placement differ a little, so the agreement to the tenth of a millivolt is partly chance. The
grid and drc checks passed on the routed design as well. Current density is not judged by sign-off and was not
read here.
