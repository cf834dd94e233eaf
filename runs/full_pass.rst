First full pass
===============

The placed ``rfs`` of the frozen RTL taken through every stage to GDS, hand-off views and the sign-off command,
with ``make signoff`` on a clean clone of main into an empty build folder (eight threads, NUM_CORES
pinned). This is the run named *full pass 1* in the README and in ``runs/runs.rst``. Timing in the flow uses the
SS and FF Liberty of LVT and SLVT in one session, the SRAMs' typical view with a 10% derate, 5% derates, and
propagated clocks; figures that rest on the SRAMs are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What the tool printed
   * - Synthesis (``make place`` from empty)
     - 4 min
     - 97,671 cells in the netlist
   * - Floorplan
     - 1 min
     - core 231.660 x 154.440 um, die 235.980 x 158.760 um, utilization 52.0%
   * - Placement with scan stitching
     - 17 min
     - ``worst slack max 9.43``, ``tns max 0.00`` (SS, ideal clocks), equal to place-4
   * - Clock tree
     - 22 min
     - see below
   * - Global and detailed routing
     - 52 min
     - see below
   * - ECO on the routed database
     - 64 min
     - see below, two tries of the script (DRT-1231) and one of the detailed route
   * - Fill, final database, netlist, SPEF, abstract
     - 6 min
     - 407,954 fillers; netlist, SPEF, abstract LEF; setup -11.1 ps, TNS -50.5 ps

Clock tree
----------

``flow/scripts/cts.tcl``:

- 186 ICGx1 gates, 1,970 clones (a leaf cluster is at most 7 fF of pins and estimated wire, or 20 flops);
  1,082 BUFx2 leaf buffers for the 7,773 flops without a gate, and a BUFx12f for each of the 12 SRAM clock pins.
- Trunk cells out of the reserved M7 bands before each legalization: 986 moved before the tree; 48 remained
  under a band after three rounds.
- The tree builder added 303 buffers on ``clk`` (at least six levels) and 17 on ``pclk``.
- Leaf balancing: leaf arrivals (latest sink of each of 3,250 leaves, SS, late) ran from 245.5 to 324.9 ps. Four
  rounds put a BUFx2 ahead of every leaf more than 40 ps early (1,753, 660, 178 and 79 leaves), 2,670 in all.
  The early-to-late spread over flop and SRAM clock pins went from 116.4 ps to 91.1 ps (SS, early derate on the
  earliest, late on the latest).
- Setup after the tree: WNS -29.6 ps, TNS -806.2 ps; after repair +16.4 ps.
- Hold repair (margin 15 ps, scan ports free): 11,262 endpoints, 12,403 hold buffers (+4.3% area), stopped with
  ``RSZ-0064 Unable to repair all hold checks within margin`` at -14.7 ps.
- After legalization: setup -3.0 ps (TNS -3.6 ps); hold -12.4 ps (SS) and -15.0 ps (FF), all at input-port paths
  into ``u_footprint`` corner registers; clk latency 235.4 to 325.3 ps at SS, 139.1 to 190.6 ps at FF; 137 trunk
  cells under a band.

Two defects seen at this stage went into the routing script and the next tree:

- The SE pins of cloned clock gates read 382 ps of slew at SS against Liberty's 320 ps, because repair ran with
  ``scan_en`` held by case analysis. Routing now repairs with the test ports free.
- Read at the typical corner with placement estimates (a separate session on this tree), 976 clock pins were over
  the 60 ps that sign-off allows for clock-pin slew: 729 flop pins behind ICGx1 leaf gates and 247 gate pins on
  last-level nets of up to 33 leaves (65 to 91 fF, ``clknet_8_7_0_clk`` the worst at 85.7 ps).

Routing
-------

``flow/scripts/route.tcl``, with M2 at half capacity in global routing:

- Global route of all nets but the trunk: 28.33% of capacity used, no overflow. Timing there: WNS -42.3 ps,
  TNS -1,609.1 ps.
- Repair at global route: 22 slew violations (36 buffers), 91 setup endpoints, 686 hold endpoints (825 hold
  buffers). After it: WNS -13.4 ps, TNS -129.8 ps, hold +1.4 ps (SS) and +0.5 ps (FF).
- Trunk pass on M6 and M7 alone: no overflow (the first route, with 1,129 trunk pins under bands, overflowed in
  34 gcells). Guides: M6 9,443 um, M7 8,648 um.
- Detailed routing: 31,981, 4,491, 2,984, 66, 3, 3 and 0 violations after its passes, 34 minutes; 776,371 um of
  wire and 1,254,010 vias. ``check_antennas``: 0 net and 0 pin violations (the technology LEF has no antenna
  rules).

ECO
---

``flow/scripts/eco_extract.tcl``, ``eco.tcl``, ``eco_route.tcl`` and ``eco_route.sh``:

- Parasitics extracted from the routed wires (117,009 nets), read for both corners: setup -65.4 ps at SS, all at
  ``u_window/requested[0][*]`` (the window's needs-fill to request paths, the deepest logic of the design),
  hold -0.1 ps (SS) and -18.5 ps (FF) at scan-in pins with the test ports free, 272 slew violations (clock gate
  SE and ENA pins, up to 330 ps against 320).
- Repair: 22 slew violations (27 buffers), setup on 214 endpoints (87 cells resized, 77 of them to SLVT;
  ``RSZ-0075 makeBufferedNet failed`` on the needs-fill and request drivers), 531 hold endpoints (679 hold
  buffers). The repair read its own result as +0.7 ps, with wire-load estimates on the changed nets.
- 706 cells added, 934 nets routed again. The first detailed route stopped in its third pass with
  ``[ERROR DRT-1231] Pin u_csr/g_slot\[8\].width_m1\[12\]$_DFF_P_/D does not have access point``, on a pin
  that the ECO did not touch. The script was changed to route in sessions of its own and to clear the wires of
  every net within a growing radius of such pins: the second session cleared 208 nets within 2 um and ended
  with 0 violations (2,689, 216, 239, 162, 3, 0 after its passes).
- After the ECO, extracted: setup -11.1 ps (TNS -50.5 ps), hold +5.5 ps (SS) and +4.7 ps (FF) with the test ports
  free; 134 pins over their slew limit, nearly all clock-gate SE pins on the ``scan_en`` tree (up to 351 ps).
- The first fill then stopped with ``DPL-0050 No fillers found for SLVTN``: SLVT fillers were added.

GDS, views and sign-off
-----------------------

The GDS (189 MB) was streamed from the final DEF with the platform's layer map and the LVT and SLVT cell
GDS; the fakeram macros have no layout and stand as their LEF (``GDS_ALLOW_EMPTY``). Liberty views were
written one corner a session. ``signoff run signoff/rfs.toml --record`` then took 40 minutes; its check lines
are in ``runs/signoff_full_pass1.txt`` and its figures in ``runs/signoff.csv``.


It ended ``SIGNOFF FAIL rfs (not signed off): 17 passed; failed: rtl, structure, macros, grid, ir, drc, lvs, slack,
clocks, electrical``. The causes taken into the second pass: the two east tag banks under the band at 5W/16
(macros, grid, lvs, ir), 877 clock pins over 60 ps at TT (clocks), and the listed constant outputs and unread
inputs (structure). Setup was -11.1 ps on 11 endpoints, hold in the shift mode -72.8 ps at SS.

Own checks: scan shift pass, four-state reset pass, rule audit fail (trunk wire below M6 1,198 um on 636
``clk`` nets), clock report insertion 155.2 to 214.0 ps and skew 58.7 ps at SS, 90.1 to 121.9 ps and 31.8 ps
at FF, SLVT 9.00%, floorplan check 0 misses.
