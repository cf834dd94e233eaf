Revision B
==========

Revision B is release 2.0: ECO 1's stall counters become part of the RTL, and spare cells are placed with
the logic, so that later fixes can be made in metal only. Ports, pins, pin order, outline, clocks, modes,
constraints, flow settings outside the spare stage and every target stay as release 1.4 has them.

ECO 1 merged
------------

ECO 1 (release 1.3, signed off again as part of release 1.4) added the ``OUTPUT_STALLS`` and
``DESCRIPTOR_STALLS`` counters of the Logbook-RFS interface, section Registers, as a patch on a copy of the
frozen sources. Since the released ECO is now the design, ``rtl/`` and ``tb/`` take its two patches as they
were released, and ``eco/eco1`` and the ECO's sign-off configuration leave main. Release 1.4 stays buildable
from its release commit (see the README).

The merged sources equal the ECO's patched copy. We applied the RTL and bench patches with ``patch -p1`` to
the commit before the merge and compared ``rtl/`` and ``tb/`` with the patched copy that release 1.4's
build made (``build/eco1/src``):

::

    $ diff -r rtl build/eco1/src/rtl && echo "rtl: no difference"
    rtl: no difference
    $ diff -r tb build/eco1/src/tb && echo "tb: no difference"
    tb: no difference

The bench, coverage and mutants then ran on the merged sources with ``make test`` (5 passed, the same
figures as ECO 1's function checks). The counters' upper bits, their wrap and the event register's lag,
which the bench cannot reach in 32 bits, are proved by SymbiYosys under ``make prove`` (below).

Counter proofs
--------------

``formal/stall_counters.sv`` holds one property module, bound into ``rfs_csr`` once for each counter. It
reads the RTL's own counter and event register and decodes a write from the module's ports. Each task is
proved unbounded by k-induction (depth 4, z3).

.. list-table::
   :header-rows: 1

   * - Task
     - Property
     - Mutant that must fail it (one a counter)
   * - ``count``
     - With ``reset_n`` high and no write, the next count is the count plus the registered event, modulo 2^32
     - carry lost between bits 15 and 16; the other counter's event counted
   * - ``write``
     - A write loads the event registered in the cycle of the write; the write data is ignored
     - a write loads 0; a write loads the data plus the event
   * - ``wrap``, ``wrap_cover``
     - All ones with the event set and no write goes to 0, and the step is reached
     - saturation at all ones; bit 31 stuck
   * - ``reset``
     - ``reset_n`` low clears the count
     - reset does not clear; reset loads the event register
   * - ``lag``
     - The event register is the event input one cycle late, and an event shows in the count two cycles later
     - an extra register stage; the raw event counted

Each mutant is a patch applied to sby's own copy of ``rfs_csr.sv``, and ``make prove`` requires the log of
each failing task to name the assertion or cover that the mutant breaks. The whole target, the five older
tasks included, took 34 s at two jobs. The wrap cover starts from a free register state, not from reset,
since from reset the wrap takes 2^32 stall cycles. The read path of the two addresses and the wiring of the
two events in ``rfs.sv`` are left to the bench, and reset is proved at the module's ``reset_n``, behind the
reset synchronizer.

Spare plan as built
-------------------

The placement stage computes the plan from the floorplan (``flow/scripts/spare_plan.tcl``) and creates the
groups after global placement (``flow/scripts/spare_cells.tcl``). The plan's derivation is in the
specification's physical part (Logbook-RFS plan, Spare cells). As built:

::

    spare plan: grid of 12 x 8 at 19.30 x 19.30 um, 92 groups (10 at channel mouths), 5 channels
    spare cells: 1288 created in 92 groups, 184 of them scan flops
    spare reach on global placement: outside the channels 14.3 um (u_tag_store/line_pins\[1287\]$_SDFF_PN0_),
      inside 21.0 um (u_aligner/g_held\[0\].row_reg\[122\]$_DFF_P_), against 15.0 and 21.5 um

Fourteen of the 96 grid points have no legal place for a group within 8 um (inside the data array and the tag
cluster) or lie within a third of a pitch of a mouth group, which leaves 82 grid groups; the five channels
give 10 mouth groups. The column gap between the two bank columns takes five grid groups, since a group of
three rows is 2.59 um wide against the gap's 3.6 um of rows. A first plan with groups of two rows (3.9 um)
and mouth groups outside the channels' ends, tried on release 1.4's placed database, left registers in the
column gap and north of the array 16.8 um from a group and a channel register 21.2 um from one, which the
final plan brings to 14.2 and 21.1 um on the same database.

Placement
---------

The first placement with spares stopped nothing, but sign-off's netlist reader did: with each tie net named
after its tie cell (``spare_g00_tiehi``), Yosys refused the final netlist (``Cannot add cell
`\spare_g00_tiehi' because a signal with the same name was already created``), found by running sign-off's
``equiv`` and ``rtl`` on the placed database. The tie nets are now ``spare_gNN_high`` and ``spare_gNN_low``;
on the renamed placed database ``equiv`` passed (6 of 6 items, 38 s) and ``rtl`` passed (7 of 7 items, 301 s,
4 of 54,014 compare points on random runs, the footprint unit's clamp bits as in every release), so the 184
spare flops, whose D is tied and whose output feeds only a scan input, leave both comparisons whole.

The placement itself reads -0.53 ps of setup slack at SS after its repair (release 1.4's base: +6.52 ps), from
-122 ps before repair on a ``scan_en`` path that the tree stage rebuilds (release 1.4: -32 ps). Legalization
moved cells 0.2 um on average and 11.0 um at most (10.6 um in release 1.4), and the placed wire grew from
533,471 to 546,585 um (2.5%), with the counters' logic and the 184 tie nets. Utilization at the start is 51.7%
before spares and the floorplan check passes, chains of 1,153 and 1,154 flops and every scan flop in a chain.

Clock tree
----------

The tree stage was judged with the spare flops before any full route, first in the development build (on the
placement before the tie nets were renamed) and then in the release build, with the same figures:

::

    clock budget: clock-pin slew 39.2 ps at most (u_aligner/g_entry[0].g_slice[0].row_reg[21]$_DFF_P_/CLK) on 17558 pins, 0 over 55 ps
    clock budget: clock gates' clock pins 51.3 ps at most
    clock budget: met at TT
    clock budget: insertion 298.6 ps (budget 320), skew 40.1 ps (budget 60) over 17406 clk pins
    clock budget: met at SS

Against release 1.4's base tree (TT slew 38.1 ps, insertion 299.2 ps, skew 41.0 ps on 17,156 ``clk`` pins),
the 184 spare flops and the counters' 66 flops are clustered into the leaves like any sink (a spare flop sits
296 ps down the tree at SS) and move no budget by more than 1.1 ps. The scan restitch noted 18 buffers on the
old hops and removed none, and the stage ran through, so no sweep reached a spare. Hold repair at the tree
stage took 7,130 buffers to reach its 15 ps margin, against 1,102 in release 1.4's base, which stopped short of
the margin at the same 2.5% area cap (``RSZ-0064``, 5.1 ps): the worst hold at the stage's start was -45.6 ps
here against -74.3 ps there, and the resizer chose smaller buffers.

Route and ECO rounds
--------------------

The route stage ended with 0 router violations. On the extracted parasitics of the clock ECO's database, setup
at SS read -41.4 ps, on one endpoint, ``u_window/select_valid``, the picker's valid bit (release 1.4's base:
-13.9 ps, on ``u_window/requested``). Its path is 1,070 ps of the picker's logic launched 57 ps late: the
launching flop sits on a leaf 277 ps down the tree and the capturing flop on one 223 ps down, and three nets on
it drive 10 to 21 loads with 111 to 173 ps of slew. The four ECO rounds then took it as in every release:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at its start (ps)
     - Hold SS / FF at its start (ps)
     - Work
   * - 1, ``eco.tcl``
     - -41.4
     - -16.0 / -12.3
     - 62 cells resized, 72 hold buffers
   * - 2, ``eco.tcl``
     - -28.3
     - +20.3 / +10.5
     - 52 cells resized, 1 hold buffer
   * - 3, ``eco_drive.tcl``
     - +2.9
     - +20.3 / +11.8
     - 7 drivers sized up for 28 pins over 300 ps of slew
   * - 4, ``eco_setup.tcl``
     - +2.9, with one net of 20 loads over the 320 ps slew limit
     - +20.3 / +11.8
     - 1 buffer for the slew, setup repaired to its margin

The finish stage then read setup +10.3 ps at SS and hold +12.1 ps at FF (the flow's own reading), so the
counters' hold paths reach the base's repair margin of 12 ps like the rest.

Spare check on the final database
---------------------------------

``make spare-check`` on release 2.0's final database:

::

    PASS placement: 1288 cells in 92 groups at their planned places, masters and orientations, all FIRM or fixed
    PASS supply: 2576 spare supply pins on VDD and VSS
    PASS ties: 2208 spare gate inputs and flop D pins on their group's tie nets
    PASS tie_loads: 184 tie cells each the one driver of a net with loads
    PASS open_outputs: 920 spare gate outputs open
    PASS dont_touch: 1288 spare gates, tie cells and tie nets dont_touch
    PASS spare_flops: 184 spare flops free, on the ungated clk tree, on scan_en and in a scan chain
    PASS reach_outside: 14.29 um from u_splitter/rows_left_reg\[0\]$_DFF_P_ to its nearest group, bound 15.00 um
    PASS reach_inside: 21.09 um from u_data_store/line_data\[327\]$_DFF_P_ to its nearest group, bound 21.50 um

The two planted faults of ``make check-cases`` were also run on copies of the final database, and the check
failed on each, on its own item only (exit 1):

::

    spare_g00_nand2_0/A taken off spare_g00_high
    FAIL ties: 1 of 2208 spare gate inputs and flop D pins not on their group's tie net
      spare_g00_nand2_0/A open

    spare_g00_xor2_0/VSS taken off VSS
    FAIL supply: 1 of 2576 spare supply pins off their net
      spare_g00_xor2_0/VSS open

On release 1.4's placed database, which has no spares, every item failed. Further faults planted by hand while
the check was written (a moved, mirrored, unfixed or resized spare, an extra spare, a driven output, a tie
without load, an input on the other tie or on another group's tie, ``dont_touch`` cleared, a flop on ``pclk``,
SE on ``test_mode``, an open SI or QN, a deleted group) were each caught; those are not kept as cases.

Release 2.0
-----------

The release build is a clean clone of abb7d02 with an empty build folder, in which ``make signoff
SIGNOFF_JOBS=7`` ran every stage once (synthesis to placement in 13 minutes, the tree stage, the route stage in
39 minutes, the clock ECO, four ECO rounds, finish, GDS and views), then ``signoff run signoff/rfs.toml
--record`` (1,917 s, SIGNOFF PASS rfs: 29 passed, ``frozen`` 4 of 4), the own checks (0 failed) and the clock
budgets (met), with exit status 0. Its machine record differs from release 1.4's only in ``OMP_DYNAMIC``. The
record was committed as bedca59.

.. list-table:: Release 1.4 and release 2.0
   :header-rows: 1

   * - Figure
     - Release 1.4, base
     - Release 1.4, ECO 1
     - Release 2.0
   * - Synthesized cells
     - 96,737
     - 96,290
     - 96,290 (97,578 with spares)
   * - Placed cells (sign-off)
     - not read
     - not read
     - 108,085
   * - Cell area (um2)
     - 15,335
     - 15,387
     - 15,528
   * - Setup at SS (ps)
     - +11.0
     - +10.9
     - +13.3
   * - Hold at SS / FF (ps)
     - +24.0 / +12.0
     - +17.4 / +5.7
     - +17.7 / +10.7 (counters +15.3 at FF)
   * - TT clock-pin slew (ps)
     - 40.2
     - 49.0
     - 39.5
   * - SS insertion (ps)
     - 245.0 to 292.2
     - 245.0 to 292.2
     - 245.6 to 291.5
   * - SS skew, own / sign-off (ps)
     - 47.3 / 41.8
     - 47.2 / 41.8
     - 45.9 / 41.5
   * - Port register skew (ps)
     - 25.2
     - 25.1
     - 19.6
   * - SLVT share
     - 10.87%
     - 10.83%
     - 10.41%
   * - IR drop VDD / VSS
     - 1.55% / 1.42%
     - 1.55% / 1.42%
     - 1.55% / 1.42%
   * - Power at TT (mW)
     - 103.256
     - 103.331
     - 103.532
   * - Wire (um)
     - 755,884
     - not read
     - 761,268
   * - Longest scan chain (flops)
     - 1,137
     - 1,147
     - 1,154

Hold at FF. Sign-off reads +10.7 ps at FF, on 15 functional endpoints under 12 ps (12 ``beat_data`` flops fed
from ``axi_rdata``, 3 ``corner_top`` flops fed from ``pu_data``) and 18 in the shift mode, where scan hops in the
APB bridge join them; the counters' worst is +15.3 ps (``descriptor_stalls[7]``, a scan hop). On the worst path
the flow's own extraction reads +12.1 ps and sign-off +10.7 ps, with the same required time (176.8 ps) and an
arrival 1.5 ps earlier in sign-off, all of it in the clock arrival at the port's reference register
(``u_aligner/g_entry[0].g_slice[0].row_reg[52]``, behind a leaf clock gate): 136.1 against 134.6 ps. The ECO
rounds repair hold to 12 ps on the flow's reading, so these endpoints stop 1.3 to 1.5 ps short of it in
sign-off. Release 1.4's base read +12.0 ps, on other endpoints.

The release run on the same build at bedca59, ``signoff run signoff/rfs.toml --release``, ended in ``SIGNOFF
PASS rfs: 30 passed``, its record check comparing 22 figures with the record run's.

Hold trial: a fifth ECO round
-----------------------------

``flow/scripts/eco_hold.tcl`` repairs hold to 14 ps at the fast corner by the ECO's reading and leaves setup
alone; it is not part of the flow. We ran it as a fifth round on release 2.0's fourth-round database, outside
make (extraction, the round at four threads, the ECO route and the finish stage, in a trial folder), and read
the result with ``signoff run ... --only slack`` on a copy of the configuration that points at the trial's
final database:

::

    setup 10.3 ps, hold 20.3 ps (slow) 12.1 ps (fast), slew violations 0
    [INFO RSZ-0046] Found 185 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    ECO: 185 cells added, 369 nets on added or resized cells, 369 of them without wire to be routed again
    routing violations: 0
    PASS  slack        36 of 36 items passed, 483 s

.. list-table::
   :header-rows: 1

   * - Sign-off reading
     - Release 2.0
     - With the fifth round
   * - Hold at FF, func / shift (ps)
     - +10.7 / +10.7
     - +12.9 / +12.9
   * - Endpoints under 12 ps at FF, func / shift
     - 15 / 18
     - 0 / 0
   * - Hold at SS, func / shift (ps)
     - +32.5 / +17.7
     - +32.5 / +17.5
   * - Setup at SS (ps)
     - +13.3
     - +13.3

So the round brings hold at FF back over the 12 ps margin in sign-off's reading, with 185 added cells and no
loss of setup. Only the slack check ran on the trial's database; the rest of sign-off, the own checks and the GDS
were not run on it, and the round's own log ends on ``RSZ-0064`` with a reported worst of -3.1 ps at
``u_footprint/reference_right[19]`` that the finish stage's reading (+12.9 ps at the fast corner) does not show.
Wiring the round into the flow means a new stage between the fourth round and the finish, and a new release
build; that is left open.

What went unchecked
-------------------

- Hold at FF stops at +10.7 ps in sign-off, short of the 12 ps margin (above); the fifth round that reached
  +12.9 ps was read by sign-off's slack check only.
- The spare check reads the database, not the GDS: LVS and the grid check in sign-off cover the spares' supply and
  connections in the layout. No metal-only ECO has been made on revision B yet, so the procedure in the
  integration notes has not been run.
- The reach bound inside the channels is the distance from the centre of a channel's end to the farthest point of
  its middle; no register lies in the channel's middle, and the worst reads 21.09 um against 21.5.
- The spare flops are shifted by the scan shift check with the rest of their chains; their capture through D
  (tied low) is not simulated apart.
- The counter proofs cover ``rfs_csr``'s counters at the module's ``reset_n``; the register read path and the
  event wiring in ``rfs.sv`` rest on the bench.
- CI was rehearsed at abb7d02; the commits after it change documents, records and scripts outside CI.
