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

