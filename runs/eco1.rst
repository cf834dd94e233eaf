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
     - ``repair.tcl``
     - on extracted parasitics, sizes new cells only, and routes their nets again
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

Release run
-----------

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

Sign-off
~~~~~~~~

``signoff run signoff/rfs_eco1.toml --record`` ended in ``SIGNOFF PASS rfs_eco1: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`` (check lines in ``runs/signoff_release_1_3.txt``). ``frozen`` compared
the final database with release 1.2's and found 0 changes in ports, pins, pin order, outline and placement. Its
record was committed as b848019, and ``signoff run signoff/rfs_eco1.toml --release`` on the same build ended in
``SIGNOFF PASS rfs_eco1: 30 passed``, its record check comparing 22 figures.

.. list-table:: Release 1.2 and release 1.3, both from the same clean-checkout run
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, func, SS / TT / FF (ps)
     - +10.0 / +209.5 / +292.9
     - +10.0 / +209.0 / +292.8
   * - Hold, func and shift, SS / FF (ps)
     - +24.7 / +12.0
     - +8.3 / +3.4
   * - Clock-pin slew at TT (ps, sign-off)
     - 39.9
     - 56.6 (new leaf ``clock_leaf_eco1_1``)
   * - ``clk`` skew (ps, sign-off)
     - 40.9
     - 40.9
   * - Port register skew (ps)
     - 24.5
     - 24.3
   * - Insertion delay at SS, own report (ps)
     - 245.0 to 291.3
     - 245.0 to 291.3 ps
   * - Skew at SS, own report (ps)
     - 46.3
     - 46.3 ps
   * - Placed cells, cell area (um2)
     - 107,180, 15,335
     - 107,557, 15,387
   * - Wire (um), vias
     - 755,959, 1,218,695
     - 763,260, 1,230,228
   * - Power on the workload, TT (mW)
     - 103.26
     - 103.33
   * - SLVT share
     - 10.86%
     - 10.83%
   * - IR drop, VDD / VSS
     - 1.55% / 1.42%
     - 1.55% / 1.42%
   * - Scan flops, longest chain
     - 17,134, 1,137
     - 17,200, 1,147

The hold figures fell because the new scan hops cross from the new leaves to leaves whose clock comes later; the
worst hop, 3.4 ps at FF, is one the scan stage estimated at a few ps without credit for the common clock path.
The repair stage cannot add hold buffers, since timing repair on the ECO only resizes new cells.

What failed or went unchecked
-----------------------------

- The plan's budget for clock-pin slew at TT, 55 ps, is missed on the 12 flops of ``clock_leaf_eco1_1``: 56.6 ps
  by sign-off and by ``make eco1-clock-budgets`` on the project's own extraction (``clock budget: clock-pin slew
  56.6 ps at most ... 12 over 55 ps``). The clock stage read 49.8 ps on placement estimates. Sign-off's limit of
  60 ps passes. The fix is to resize the six leaf buffers in place in the repair stage (BUFx2 is the copy of
  their neighbours), which also moves their insertion; it was not run, so release 1.3 is not signed off and the
  miss stands in ``signoff/pending``.
- The clock budgets' check was added to ``make eco1-own-checks`` after the release run had read the Makefile, so
  the run's own checks did not include it; it was run afterwards by hand in the same build with the same scripts.
- ``nets_rerouted`` is 1,005: the 441 nets on new cells, 12 more in the repair stage, and the nets that the
  router took up to clear its violations. Which nets those were was not listed.
- The bench cannot see the one-cycle lag of the counters at the ports, so a counter without its event register
  would pass it (bench patch's own notes). The counters' upper bits and their wrap are not reached by the bench.
- CI rehearsals with ECO 1's function checks passed in 43 and 42 minutes, both beside the release run
  (``runs/ci_time.rst``); none ran on a quiet machine, so the 20-minute aim is not shown to hold.
- 112 of the die's 384 windows have not been read by the DRC deck on release 1.3 (``runs/drc_seeds.rst``).
