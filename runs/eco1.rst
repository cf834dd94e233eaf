Functional ECO 1: stall counters
================================

ECO 1 adds ``OUTPUT_STALLS`` (0x018) and ``DESCRIPTOR_STALLS`` (0x01C) to release 1.2's routed database and
is released as 1.3. The base's sources, flow and sign-off configuration stay as released, so ``make`` still
rebuilds release 1.2. The RTL and bench change are patches in ``eco/eco1`` that ``make eco1-src`` applies to
a copy in ``build/eco1/src``, and the layout is a sequence of scripted stages on a copy of the base's final
database (``make eco1``), each saved and rerun only when its inputs' content changes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - logic
     - ``synth_logic.sh``, ``logic_cells.py``
     - maps ``stall_counters.sv`` (the counters cut at the released nets) onto LVT cells: 66 registers and 305
       gates
   * - add
     - ``add.tcl``
     - adds the 371 cells to a copy of ``build/rfs/final/rfs.odb``, names the registers as synthesis of the
       patched RTL names them, and moves the 33 response registers' D pins onto the new logic
   * - place
     - ``place.tcl``
     - removes fill, locks every released cell and legalizes the new cells with the base's padding
   * - clock
     - ``clock.tcl``
     - six leaf clusters of at most twelve registers, a copy of the nearest ungated leaf buffer for each on that
       buffer's last-level trunk net, sites chosen by the base's trunk spacing rules; ends on the clock budgets
       (placement estimates)
   * - scan
     - ``scan.tcl``
     - spreads the registers over the seven ``clk`` chains within 40 um, ordered by clock arrival
   * - stub
     - ``stub.tcl``
     - routes each new trunk stub alone on M6 and M7 and joins it to its trunk net
   * - route
     - ``route.tcl``, base ``eco_route.sh``
     - routes the nets on new cells with the trunk held; ends on the rule audit
   * - repair
     - ``leaf_size.tcl``, ``repair.tcl``
     - on parasitics extracted from the routed database: sizes the new leaf buffers at TT for the plan's
       clock-pin slew budget, then sizes new logic cells only, and routes the nets of every resized cell again
   * - finish, gds, views
     - base ``finish.tcl``, KLayout, base view scripts
     - fill, final database, netlist, SPEF, GDS and every hand-off view with its read-back

Release 1.2 rebuilt from main
-----------------------------

The ECO route's edge-net rerouting, added after release 1.2's commit, sits under ``ECO_EDGE_NETS``, which the
base flow sets to 0; the ECO's own routes set it to 1. ``make views`` on a clean clone of 78a98ee with an empty
build folder, at eight threads, printed release 1.2's stage figures, and its final database equals release
1.2's:

- ``rfs.odb`` and ``rfs.def`` are byte for byte the same as release 1.2's (``cmp``). The GDS differs only in
  the library and structure dates of its header, which KLayout writes from the clock.
- ``scripts/database_digest.tcl`` lists every instance with its master, place, orientation and status, and
  every net with the count and CRC-32 of its sorted wire shapes (router patches included) or special wires,
  and the CRC-32 of its pins. The two lists (544,949 instances, 108,124 nets) are identical under ``cmp``.

Its ``signoff run signoff/rfs.toml --record``, run by ``make signoff`` beside the ECO's stages, ended in
``SIGNOFF PASS rfs: 28 passed`` and rewrote ``runs/signoff.csv`` with the same 20 figures, to the last digit
(``git diff`` shows no change).

Trials and what they changed
----------------------------

The stages were first run on a copy of release 1.2's final database, outside the release build. Each failure
below was read from the tools' reports and fixed in the script before the release run.

- Stub route, first trial: one short that the router could not clear,
  ``srcs: net:VDD net:clock_leaf_eco1_3_stub ... on Layer M5``. The buffer's input lay beside an M5 strap,
  where a via stack cannot rise to M6. The clock stage now places each new leaf buffer by the base's trunk
  spacing rules: the input 0.15 um from every M5 strap and 0.6 um in x from other trunk pins within two rows,
  1 um from the other cells of its trunk net, clear of the reserved M7 bands, a free site each side.
- Stub route, second trial: the router crashed on writing its result (``Signal 11`` in
  ``updateDbAccessPoints``), the base's known fault with special nets that keep stored access points. The stub
  stage now clears them on every pin, as the base's trunk repair passes do. The stub route then ended with 0
  violations, and the trunk's digest was unchanged.
- Route, first trial: hold at FF of -13.3, -9.1 and -2.9 ps on the new scan hops, where a QN-to-SI hop
  crosses from a new leaf to a leaf whose clock comes 30 to 45 ps later. The scan stage now orders the new
  registers by their FF clock arrival and picks each chain's entry flop by arrival.
- The trial's sign-off run then failed ``lvs`` with 373 open nets. The route stage had used the incremental
  global router, which takes up only nets that change while it watches, so the new nets had no guide and the
  detailed router left them unrouted without a message. (The trial's timing figures above were therefore read
  with the new nets unrouted.) The route stage now routes the changed nets globally alone, with every other net
  held, and fails if one of them has no guide.
- The repair stage's first trial held the released cells with ``set_dont_touch`` by name, which missed the
  escaped names of generate blocks (``STA-0349 instance ... not found``) and ran for minutes. It now sets the
  database's do-not-touch flag on every released cell.

First release build
-------------------

``make signoff`` ran in a clean clone with an empty build folder. The clone was made at 78a98ee and ran
``make views`` there, which built release 1.2 as above. It was then brought forward to 9db253c, which changes
no input of a base stage (every base stage printed ``inputs unchanged``), and ``make signoff`` built the ECO's
stages and ran both configurations and the own checks, all at eight threads.

Stages
~~~~~~

.. code-block:: text

   eco1 add: 371 cells, 371 nets added, 66 registers, 33 response registers rewired
   eco1 place: 371 new cells legalized, largest step from the start position 15.0 um
   eco1 clock: clock_leaf_eco1_0 (BUFx2_ASAP7_75t_L) drives 12 registers, copied from clock_leaf_5 on clknet_8_12_0_clk_split1, 1.2 um from it
   clock budget: clock-pin slew 49.8 ps at most (u_csr/descriptor_stalls[20]$_SDFF_PP0_/CLK) on 17374 pins, 0 over 55 ps
   clock budget: insertion 299.2 ps (budget 320), skew 40.5 ps (budget 60) over 17222 clk pins
   chain  0: 11 new flops (late FF clock 158.9 to 158.9 ps) ahead of u_csr/g_slot\[1\].cb_base\[2\]$_DFF_P_ (157.3 ps), 57.0 um away, estimated hop slack 2.8 ps in, 4.4 ps out, 1147 flops now
   stub routing violations: 0
   stub clock_leaf_eco1_5: 41 shapes joined to clknet_8_34_0_clk_split1, 0.69 um of them on M2 to M5 (pin access)
   eco1 route: 441 nets on new cells, each with a route guide, 441 signal nets without wire to be routed
   routing violations: 0
   trunk wires unchanged by the ECO route
   PASS trunk_layers: 0 um of trunk wire below M6
   eco1 repair: eco1_logic_67 OR4x1_ASAP7_75t_L -> OR4x2_ASAP7_75t_L, load slew 448.9 ps
   eco1 repair: 4 new cells resized

The clock stage's budgets are read on placement estimates, the rest of the clock figures below on extracted
parasitics. The six stubs put 0.61 to 0.97 um of via stacks and pin-access wire on M2 to M5, all within the
rule audit's 0.5 um of their buffers, which reads 0.00 um. The detailed route of the 441 nets went from 3,019
violations after its first pass to 0 in its ninth, and the route of the 12 nets of the resized cells from 771 to 0,
also in nine passes. Which nets besides the new ones the router took up to clear them was not read; sign-off's
``nets_rerouted`` counts every net whose wire changed.

Sign-off of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rfs_eco1.toml --record`` ended in ``SIGNOFF PASS rfs_eco1: 29 passed``, with ``frozen``
finding 0 changes in ports, pins, pin order, outline and placement against release 1.2's final database. Its
record was committed as b848019, and ``signoff run signoff/rfs_eco1.toml --release`` on the same build ended in
``SIGNOFF PASS rfs_eco1: 30 passed``. The clock budgets' check (``make eco1-clock-budgets``), added to the own
checks after that run had read the Makefile and run by hand on the same build, read clock-pin slew at TT of
56.6 ps on the 12 flops of ``clock_leaf_eco1_1`` (``clock budget: clock-pin slew 56.6 ps at most ... 12 over 55
ps``), over the plan's 55 ps budget, as sign-off's clocks check did (56.57 ps, within its 60 ps). The clock stage
had read 49.8 ps on placement estimates. So the first build was not released.

Leaf buffers sized at TT
------------------------

Cause. The six new leaf buffers are BUFx2, copies of their released neighbours, and their registers lie further
apart than most released leaves' do, since the place stage puts them near the logic that they read. The 3,327
released ``clk`` leaves read 5.5 to 39.9 ps of clock-pin slew at TT (median 23.3) on the first build's own
extraction. Read at TT on the first build's sign-off parasitics, the new leaves gave 47.5, 56.6, 27.1, 52.1, 47.6 and 51.4 ps (``clock_leaf_eco1_0`` to ``_5``). The worst hold path of the
build, 3.4 ps at FF, also ended on a flop of ``clock_leaf_eco1_1``: a released flop on an early gated leaf
(129.4 ps) launching into the new flop, whose slow leaf put its clock at 165.7 ps.

Trial. A TT session and an FF session on the first build's final database, with sign-off's parasitics and the
shift mode's constraints, swapped the six leaves in memory to BUFx3 and to BUFx4 and read the leaves' sinks again:

.. list-table::
   :header-rows: 1

   * - Leaves
     - Worst clock-pin slew at TT (ps)
     - Arrival of ``clock_leaf_eco1_1``'s sinks at TT (ps)
     - Worst hold into a new flop at FF, change (ps)
     - Worst hold out of a new flop at FF, change (ps)
   * - BUFx2 (first build)
     - 56.6
     - 210.2
     - 0
     - 0
   * - BUFx3
     - 39.9
     - 201.9
     - +7.2
     - +0.2
   * - BUFx4
     - 33.3
     - 206.1
     - +2.4
     - -0.9

BUFx4 loads the trunk more and arrives later than BUFx3. The trial's absolute hold figures did not match
sign-off's (11.4 ps against 3.4 on the same path), and why was not read; only the changes between sizes were used.

Change (cc1d31c). The repair stage first runs ``leaf_size.tcl`` in a session of its own with only the TT
libraries loaded, on the parasitics extracted from the routed database. A new leaf whose worst clock-pin slew is
within 10% of the 55 ps budget (over 49.5 ps, the same 10% that the stage already keeps to the library's slew
limit for logic) takes the next of BUFx3, BUFx4 and BUFx5, which have BUFx2's input pin shapes exactly (the
script stops if they differ), so that the trunk stub's via stack still lands on it. The buffer keeps its origin
and orientation and grows to the right only into free sites that keep two sites from the reserved M7 bands and
1 um from the other cells of its trunk net. ``repair.tcl`` swaps the listed sizes, holds the leaves with the
do-not-touch flag through timing repair and locked through legalization (and stops if one moved), and routes
their output nets again with the nets of the other resized cells. The trunk nets stay special, so their wires
are not touched.

Second release build
~~~~~~~~~~~~~~~~~~~~

The release build's clone was brought forward from 9db253c to cc1d31c, which changes only the repair stage's
inputs, and ``make signoff`` ran again at eight threads. Every base stage and the ECO's stages through route
printed ``inputs unchanged``; repair, finish, GDS and views ran.

.. code-block:: text

   eco1 leaf: clock_leaf_eco1_0 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_L, clock-pin slew at TT 47.5 -> 47.5 ps
   eco1 leaf: clock_leaf_eco1_1 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, clock-pin slew at TT 56.3 -> 39.7 ps
   eco1 leaf: clock_leaf_eco1_2 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_L, clock-pin slew at TT 26.9 -> 26.9 ps
   eco1 leaf: clock_leaf_eco1_3 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, clock-pin slew at TT 50.8 -> 36.5 ps
   eco1 leaf: clock_leaf_eco1_4 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_L, clock-pin slew at TT 47.0 -> 47.0 ps
   eco1 leaf: clock_leaf_eco1_5 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, clock-pin slew at TT 51.4 -> 36.0 ps
   eco1 repair: 7 new cells resized
   setup 10.0 ps, hold 18.0 ps (slow) 5.7 ps (fast), slew violations 0
   eco1 repair: 15 nets on resized cells to be routed again
   trunk wires unchanged by the ECO route

The route of the 15 nets went from 756 violations after its first pass to 0. Against the first build's final
database, ``scripts/database_digest.tcl`` lists three instances with a new master (the three leaves, at the same
place and orientation), nine filler cells changed, and 439 nets with other wires: 203 nets of the ECO and 236
released nets that the router took up to clear its violations. The supply nets' wires are unchanged.

``make signoff`` ended with both configurations passing and every own check of both passing:

- ``signoff run signoff/rfs.toml --record``: ``SIGNOFF PASS rfs: 28 passed``, ``runs/signoff.csv`` unchanged for
  release 1.2.
- ``signoff run signoff/rfs_eco1.toml --record``: ``SIGNOFF PASS rfs_eco1: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record``, ``frozen`` with 0 changes in ports, pins, pin order, outline and placement;
  ``cells_moved`` 0, ``cells_removed`` 0, ``cells_added`` 377, ``nets_rerouted`` 1,008. The record was committed
  as 1bb15f5.
- ``make eco1-own-checks``: scan shift through the 16 chains, four-state reset on the patched RTL, rule audit
  (0.00 um of trunk below M6), clock report, SLVT share, floorplan check, and the clock budgets:
  ``clock budget: clock-pin slew 47.5 ps at most (u_csr/descriptor_stalls[31]$_SDFF_PP0_/CLK) on 17374 pins, 0
  over 55 ps``, ``insertion 291.3 ps (budget 320), skew 46.3 ps (budget 60) over 17222 clk pins``, met at TT and
  at SS. All passed (``own checks: 0 failed``, and the budgets' check exit 0).

``signoff run signoff/rfs_eco1.toml --release`` on the same build, with the record of 1bb15f5 and the checkout at
7ba6977 (which only empties the pending list, where the first build's miss had stood), ended in
``SIGNOFF PASS rfs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, its record check comparing
22 figures (check lines of all three runs in ``runs/signoff_release_1_3.txt``). Release 1.3 is signed off.

.. list-table:: Release 1.2 and the two builds of release 1.3, all from the same clean-checkout build
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3, first build
     - Release 1.3
   * - Setup, func, SS / TT / FF (ps)
     - +10.0 / +209.5 / +292.9
     - +10.0 / +209.0 / +292.8
     - +10.0 / +209.3 / +293.8
   * - Hold, func and shift, SS / TT / FF (ps)
     - +24.7 / +18.0 / +12.0
     - +8.3 / +6.6 / +3.4
     - +18.0 / +11.2 / +5.7
   * - Clock-pin slew at TT (ps, sign-off)
     - 39.9
     - 56.6 (``clock_leaf_eco1_1``)
     - 47.5 (``clock_leaf_eco1_0``)
   * - ``clk`` skew (ps, sign-off)
     - 40.9
     - 40.9
     - 40.9
   * - Port register skew (ps)
     - 24.5
     - 24.3
     - 24.3
   * - Insertion delay at SS, own report (ps)
     - 245.0 to 291.3
     - 245.0 to 291.3
     - 245.0 to 291.3
   * - Skew at SS, own report (ps)
     - 46.3
     - 46.3
     - 46.3
   * - Placed cells, cell area (um2)
     - 107,180, 15,335
     - 107,557, 15,387
     - 107,557, 15,387
   * - Wire (um), vias
     - 755,959, 1,218,695
     - 763,260, 1,230,228
     - 763,266, 1,230,216
   * - Power on the workload, TT (mW)
     - 103.26
     - 103.33
     - 103.33
   * - SLVT share
     - 10.86%
     - 10.83%
     - 10.83%
   * - IR drop, VDD / VSS
     - 1.55% / 1.42%
     - 1.55% / 1.42%
     - 1.55% / 1.42%
   * - Scan flops, longest chain
     - 17,134, 1,137
     - 17,200, 1,147
     - 17,200, 1,147

The worst hold path is now ``u_csr/access_rdata[6]`` into the new ``u_csr/output_stalls[18]`` (on
``clock_leaf_eco1_0``, left at BUFx2 at 47.5 ps), 5.7 ps at FF against release 1.2's 12.0. The repair stage
cannot add hold buffers, since timing repair on the ECO only resizes new cells.

Bench reshaped after release 1.3
--------------------------------

After release 1.3, ECO 1's bench patch was changed in its run selection only: each test runs in an ``initial``
block of its own, so that Verilator builds a coroutine for each test and the bench builds in about a minute in
place of thirteen (``runs/ci_time.rst``). The twelve runs print the same logs as the released bench's, with
``+verbose`` too. The release build was brought forward to 2fd012c; ``make eco1-src`` remade the patched copy,
and no later stage reads the bench. ``signoff run signoff/rfs_eco1.toml -j 8 --out
build/signoff/rfs_eco1_bench2`` on release 1.3's final database, without ``--record``, ended in **SIGNOFF PASS
rfs_eco1: 30 passed** (bench 16 of 16, gatesim 24 of 24, coverage, mutants, power and record 22 of 22 among
them). Its 114 figures equal the release run's, but for ``rtl_simulation_s`` (11.06 and 11.69 s of wall time).

Rebuild on a new machine
------------------------

The machine that held the release build was shut down, and its build folder, with release 1.2's and release
1.3's final databases, did not survive; the releases are kept as their records (``runs/signoff.csv``), check
lines and pictures. Later, on a newly started machine, ``make eco1`` ran in a clean clone of
08822cc with an empty build folder at eight threads (4 h 48 min, base stages included). Whether that machine's
processor, libraries or tool builds differ from the earlier machine's was not read, since the release build
kept no record of its machine beyond the tools' versions in its logs, which were lost with it. 08822cc
changes no input of a base or ECO layout stage since the release build's last step (cc1d31c); the bench patch,
which changed, is read by no layout stage.

.. list-table:: Stage figures of the rebuild against the release build's
   :header-rows: 1

   * - Stage
     - Release build (release 1.2, release 1.3)
     - Rebuild of 08822cc
   * - Base: global route WNS; trunk repairs
     - -30.4 ps; 104 nets below M6, then 66, 38, 18, 6, 2, 1 and 0
     - the same
   * - Base: clock ECO, extracted
     - SS insertion 291.3 ps, skew 46.3 ps
     - SS insertion 292.2 ps, skew 47.3 ps
   * - Base: first ECO round
     - setup -17.2 ps at its start, 48 hold buffers, 193 nets routed again
     - setup -13.9 ps, 43 hold buffers, 135 nets routed again
   * - Base: later rounds
     - second and third nothing to repair, fourth 4 cells resized and 1 hold buffer, ending at +10.0 ps
     - second 1 hold buffer, third 1 cell resized (slew), fourth ending at +11.0 ps by its reading
   * - ECO 1: add, place, clock (placement estimates)
     - 371 cells; step 15.0 um; TT clock-pin slew 49.8 ps, SS insertion 299.2 ps, skew 40.5 ps
     - the same
   * - ECO 1: route of the 441 new nets
     - 3,019 violations after the first pass, 0 in the ninth
     - 2,989 after the first pass, 0 in the eighth
   * - ECO 1: leaf sizing at TT
     - leaves 1, 3 and 5 to BUFx3 (56.3, 50.8, 51.4 -> 39.7, 36.5, 36.0 ps)
     - leaves 1, 3 and 5 to BUFx3 (57.0, 51.1, 52.9 -> 40.5, 36.4, 37.4 ps)
   * - ECO 1: repair
     - 7 cells resized; setup 10.0 ps, hold 18.0 ps (SS) and 5.7 ps (FF); 15 nets from 756 violations to 0
     - 7 cells resized; setup 10.9 ps, hold 17.4 ps (SS) and 5.7 ps (FF); 15 nets from 410 violations to 0

The figures agree through the base's global route and trunk repairs and differ from the clock ECO stage on,
whose figures read the detailed route of the whole design; the ECO's stages then start from another base
database. So main's rebuild on this machine is not release 1.2 or release 1.3, and the byte-for-byte rebuild of
release 1.2 above holds for the machine of the release build only.

Determinism on one machine. To tell a run that does not repeat from a machine that differs, the base's route
stage ran again on the same machine, in a second clone of 08822cc with a copy of the rebuild's stages up to the
clock tree (every earlier stage printed ``inputs unchanged``), at eight threads beside other work.
It wrote the same fourteen databases (global route, trunk pass, its repairs and the full route), each
equal to the rebuild's under ``md5sum``. The route stage repeats byte for byte on one machine at eight threads,
so the rebuild's difference from the release build follows the machine; what differs between the two machines
was not found.

Sign-off of the rebuild. ``signoff run signoff/rfs_eco1.toml -j 7 --out build/signoff/rfs_eco1_rebuild`` on the
rebuild, without ``--record``, ended in **SIGNOFF PASS rfs_eco1: 30 passed** (58 minutes; check lines in
``runs/signoff_rebuild_08822cc.txt``), ``frozen`` against the
rebuilt base and ``record`` 22 of 22 within the record's tolerance among them. Against release 1.3's record:
setup +10.9 ps (+10.0), hold +5.7 ps (5.716 against 5.701 ps), power 103.331 mW (103.334), cell area 15,386.5
um2 (15,386.8), wire 763,242 um (763,266); ``cells_added`` 377, ``cells_moved`` and ``cells_removed`` 0 as
released, ``nets_rerouted`` 955 (1,008). The DRC check's default draw on the rebuild passed with 35,150 stock
markers in 17 rules; it reads another layout than release 1.3's and is not counted in ``runs/drc_seeds.rst``.
The own checks were not run on the rebuild, and the base's sign-off configuration was not run on it, at that
point. Both ran later, when the rebuild, brought forward with every layout stage unchanged, was signed off as
release 1.4 (``runs/rebuild.rst``).

What failed or went unchecked
-----------------------------

- Hold at FF is 5.7 ps, below release 1.2's 12.0 ps, on a scan hop into a new flop. It passes; the margin that
  the base's hold buffers gave is not restored, since the ECO's repair only resizes.
- ``nets_rerouted`` is 1,008: the 441 nets on new cells, the 15 nets of resized cells, and the nets that the
  router took up to clear its violations. Which released nets those were was listed only between the two builds
  of release 1.3 (236 nets, above).
- The leaf sizing reads the extracted parasitics of the routed database before the leaves' nets are routed
  again; the final figure is sign-off's and the clock budgets' check's on the final database.
- The bench cannot see the one-cycle lag of the counters at the ports, so a counter without its event register
  would pass it (bench patch's own notes). The counters' upper bits and their wrap are not reached by the bench.
- CI with ECO 1's function checks ran on the CI host in 1,598 s (26.6 minutes) at release 1.3's landing, over
  the 20-minute aim. The bench reshaped above, and the cores that CI now gives each set, bring it within the aim
  (``runs/ci_time.rst``).
- Windows of the die that no DRC draw on release 1.3 has read are listed in ``runs/drc_seeds.rst``.
