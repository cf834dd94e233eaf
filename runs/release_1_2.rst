Release 1.2
===========

Release 1.2 of ``rfs`` is the final database of ``make signoff`` run from a clean clone of ``de5a2b8`` with an
empty build folder, at eight threads, with the flow's defaults (``SPACED_TRUNK = 1``, ``TRUNK_CROSS_NET = 0``).
Nothing in the checkout changed while it ran. It carries the fifth attempt at the clock trunk, signed off first
in the sixth full pass (``runs/full_pass6.rst``), and it is the first release whose rule audit reads zero.

Runs
----

In the clone's build folder, one after the other:

- ``make signoff`` at ``de5a2b8``, 3 h 29 min. Its ``signoff run signoff/rfs.toml
  --record`` ended ``SIGNOFF PASS rfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
  record`` (check lines in ``runs/signoff_release_1_2.txt``). Its record is ``runs/signoff.csv``, committed as
  ``8e9d76e`` on top of ``de5a2b8`` with nothing else changed. The own checks that it runs after sign-off
  (``make own-checks``) all passed.
- ``signoff run signoff/rfs.toml --release -j 8 --out build/signoff/release``, started when the record run
  had ended, beside the own checks. Its checkout differed from ``de5a2b8`` only by the record, which was
  committed as ``8e9d76e`` as the run began. It ended ``SIGNOFF PASS rfs: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults``, with ``PASS  record  22 of 22 items passed``.
- Two more DRC draws, seeds 4 and 5, beside the record run's last checks (``runs/drc_seeds.rst``): both pass,
  with every marker in a stock class.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What the tool printed
   * - Synthesis, floorplan, placement (13 minutes)
     - 96,737 cells, as in every pass since the RTL freeze
   * - Clock tree (15 minutes)
     - spacing: 3,986 trunk cells, 2,530 moved; leaves 1,889 of 3,343 moved, mean 1.06 um, 90th percentile
       1.89 um, largest 8.86 um; 10 leaves sized up; 279 delay buffers in five rounds; 3 crowded leaves;
       budgets on placement estimates met: TT clock-pin slew 38.1 ps, SS insertion 299.2 ps, skew 41.0 ps
   * - Global and detailed routing (58 minutes)
     - global route WNS -30.4 ps, after repair -5.3 ps; trunk pass 0 violations, 104 nets with 127.09 um below
       M6; repair passes left 66, 38, 18, 6, 2, 1 and 0 nets; full route 0 violations, trunk unchanged
   * - Clock ECO (9 minutes)
     - extracted: TT clock-pin slew 39.9 ps, SS insertion 291.3 ps, skew 46.3 ps; every leaf within its
       budgets; rule audit pass
   * - ECO rounds (43 minutes)
     - first round: setup -17.2 ps to +6.2 ps by its reading (1 buffer, 24 cells resized, 20 of them to a faster
       threshold), 48 hold buffers, 193 nets routed again in one session with 0 violations; second and third
       rounds: nothing to repair; fourth round: setup +5.6 ps to +10.0 ps (4 cells resized), 1 hold buffer,
       0 violations; trunk unchanged in every round
   * - Fill, GDS, views
     - every view written and read back with no failure

The stages printed the sixth pass's figures through the trunk passes. The extracted figures after the full
route differ a little (setup -17.2 ps here, -25.1 ps in the sixth pass, whose route stage ran with a checkout
that moved and a second session beside it for six minutes), and the sixth pass's first ECO route stopped once
on ``DRT-1231`` while this run's routed in one session.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, SS, func (sign-off)
     - +7.4 ps
     - +10.0 ps (TT +209.5, FF +292.9)
   * - Hold, FF, both modes (sign-off)
     - +12.0 ps (12.032)
     - +12.0 ps (12.018)
   * - Clock-pin slew, TT (sign-off)
     - 41.6 ps
     - 39.9 ps
   * - ``clk`` insertion delay, SS (own clock report)
     - 245.0 to 287.2 ps
     - 245.0 to 291.3 ps
   * - ``clk`` skew, SS (own clock report)
     - 42.2 ps
     - 46.3 ps (sign-off's ``clock_skew_ns``: 40.9 ps)
   * - Port register skew, SS
     - 20.7 ps
     - 24.5 ps
   * - Delay buffers in the tree
     - 480
     - 279
   * - Cell area, placed cells
     - 15,350.5 um2, 107,406
     - 15,335.0 um2, 107,180
   * - Wire length, vias
     - 747,010 um, 1,175,858
     - 755,959 um, 1,218,695
   * - Power on the workload, TT
     - 103.08 mW
     - 103.26 mW (75.5 mW in the SRAMs)
   * - SLVT share (own check)
     - 10.82% (11,618 of 107,406)
     - 10.86% (11,645 of 107,180)
   * - Static IR drop, VDD and VSS
     - 1.55%, 1.42%
     - 1.55%, 1.42%
   * - Trunk wire below M6 (own rule audit)
     - 253.5 um on 170 nets
     - 0.00 um
   * - DRC markers in stock classes, default draw
     - 32,351 in 18 rules
     - 34,249 in 17 rules

Figures worse than release 1.1's
--------------------------------

Hold at FF is 0.014 ps lower. In both releases the ECO's hold repair works to a 12 ps margin and stops just
above it. Release 1.2's worst hold path ends on a scan input, ``u_csr/g_slot[10].cb_base[19]$_DFF_P_/SI``.

Power is 0.18 mW higher. The power check's table of instances, grouped by name with
``scripts/compare_power.py`` against the same check run on release 1.1's database, puts it on the clock tree:

.. code-block:: text

   total change +0.181 mW
   group         instances         internal mW  switching mW  total mW
   clock          1561   1360     -0.166       -0.126    -0.293
   clkbuf          436    436     +0.005       +0.245    +0.250
   clkload         231    231     +0.165       +0.000    +0.165

The tree buffers switch 0.25 mW more. Spacing moved them by 3.79 um on average, which lengthens the trunk
nets they drive. The dummy loads keep their masters but draw 0.17 mW more internal power. They moved by
8.3 um on average, and internal power rises with the transition at their inputs; that transition was not
read. The 201 fewer delay buffers give back 0.29 mW.

The SLVT share is 0.05 points higher. ``scripts/compare_masters.py`` on the two final databases finds 48
instances that are SLVT in release 1.2 and LVT in release 1.1, and 22 the other way round, nearly all in
``u_window``, ``u_splitter`` and ``u_footprint``, where the setup repairs act. It also finds 226 fewer logic
instances (201 fewer delay buffers and 25 fewer hold buffers). Each accounts for about half of the rise.
Which repair step chose each threshold was not read.

Skew at SS is 4.1 ps higher, insertion delay 4.1 ps longer and port register skew 3.8 ps wider. They stay
within the plan's clock budgets (60 and 320 ps) and the requirements' 80 and 350 ps. The spaced tree's moves
(tree buffers 3.79 um and dummy loads 8.28 um on average) are the likely cause, but they were not measured
apart.

Wire is 8,949 um longer, with 42,837 more vias. M6 and M7 carry 6,102 um more, where the trunk now runs
whole. M2 carries 7,393 um more and M4 7,351 um less. The signal nets' share of the change was not read
apart.

Known limits
------------

- The SRAMs are the kit's fakeram abstracts, with typical timing only and no measured power. Every figure that
  touches them (paths into and out of the banks, power, IR drop) is an estimate.
- The DRC deck ran on 77 of the die's 384 windows in the sign-off run, and on 154 more across the two draws.
- ``make trunk-spacing`` fails on the tree stage's database on three crowded leaves, whose pin windows meet.
  The trunk pass and its repairs cleared their wire below M6.
- The ECO route's fix for ``DRT-1231`` (``runs/eco_pin_access.rst``) came after ``de5a2b8`` and is not part
  of this release. This run met no ``DRT-1231``.
- No SoC run has used the abstract yet.

The views are built by ``make views`` into ``build/rfs/views`` and are not committed.
