Runs
====

One row per run that reached a stage. Slack is setup at SS in the functional mode, from the stage's own
report with estimated parasitics; hold is read with ideal clocks before the clock tree, and from the tree on at
SS / FF with propagated clocks. Insertion is the range of clk arrival at flop and SRAM clock pins at SS, early
to late derate, and skew is its spread. Figures that involve the SRAMs rest on their typical-only views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Insertion (ps)
     - Skew (ps)
     - Record
   * - place-1
     - a39831d (32 entries)
     - placement
     - -4.0
     - -25.0
     - not read
     - not routed
     - not routed
     - 13,872 at synthesis
     - not built
     - not built
     - placement_first.rst
   * - place-2
     - a39831d with later RTL edits
     - placement
     - -3.1
     - -13.2
     - +11.3
     - not routed
     - not routed
     - 13,874 at synthesis
     - not built
     - not built
     - placement_first.rst
   * - place-3
     - 67f6f27 (24 entries, clean clone, CI rehearsal)
     - placement
     - +28.8
     - 0
     - not read
     - not routed
     - not routed
     - 12,706 at synthesis
     - not built
     - not built
     - placement_depth24.rst
   * - cts-1
     - 67f6f27 (place-3's database)
     - clock tree, repaired
     - -2.9
     - -2.9
     - -26.6 / -20.1
     - not routed
     - not routed
     - 15,693 placed
     - 210.9 to 325.6
     - 114.7
     - clock_tree.rst
   * - cts-2
     - 67f6f27, branch stage and sink clustering
     - clock tree, before repair
     - -30.8
     - -346.1
     - not read
     - not routed
     - not routed
     - not read
     - 215.4 to 370.4
     - 155.0
     - clock_tree.rst
   * - cts-3
     - 67f6f27, branch stage for flop leaves only
     - clock tree, before repair
     - -32.1
     - -326.6
     - not read
     - not routed
     - not routed
     - not read
     - 207.6 to 348.1
     - 140.5
     - clock_tree.rst
   * - cts-4
     - 67f6f27, groups of four or fewer not split, sink clustering
     - clock tree, before repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - 226.2 to 339.8
     - 113.6
     - clock_tree.rst
   * - route-1
     - 67f6f27 (cts-1's database)
     - global route, repaired; trunk pass stopped
     - -7.5
     - -20.4
     - +18.7 / +9.1
     - 0, trunk 34
     - not routed
     - not read
     - not read
     - not read
     - trunk_routing.rst
   * - route-2
     - 67f6f27 (cts-1's database)
     - detailed route, second of its passes (37,685 markers after the first)
     - -7.5 at global route
     - -20.4 at global route
     - +18.7 / +9.1 at global route
     - 0, trunk 34
     - not finished
     - not read
     - not read
     - not read
     - trunk_routing.rst
   * - place-4
     - 0ad3e91 (24 entries, clean clone, CI rehearsal)
     - placement
     - +9.4 (+12.4 before repair)
     - 0
     - not read
     - not routed
     - not routed
     - 18,600 with macros, at start
     - not built
     - not built
     - placement_depth24.rst
   * - full-pass-1
     - 020b3bd (clean clone, ``make signoff``)
     - sign-off, SIGNOFF FAIL (17 passed)
     - -11.1 (sign-off)
     - -55.5 over 11 endpoints (sign-off)
     - shift -72.8 at SS (sign-off)
     - 0, trunk 0
     - 0 router markers; deck: M6.W.2
     - 16,074
     - 155.2 to 214.0 (own report, SS)
     - 58.7 (own report, SS)
     - full_pass.rst
   * - full-pass-2
     - b9c1cb3 (``make signoff`` from an empty build folder)
     - sign-off, SIGNOFF FAIL (21 passed)
     - -4.5 (sign-off)
     - -4.5 over 1 endpoint (sign-off)
     - func -2.1 at FF, shift -64.0 at SS (sign-off)
     - 0, trunk 0
     - 0 router markers; deck: M6.W.2
     - 15,957
     - 153.6 to 197.0 (own report, SS)
     - 43.4 (own report, SS)
     - full_pass2.rst
   * - full-pass-3
     - 2137340 to 1bd6903, stage by stage (``make -f flow/flow.mk signoff`` from an empty build folder)
     - sign-off, SIGNOFF FAIL (22 passed; rtl, grid, drc and slack only on pending rows that no longer fail)
     - +8.5 (sign-off)
     - 0 (sign-off)
     - func +12.0 at FF, shift +12.0 at FF (sign-off)
     - 0, trunk 0
     - 0 router markers; deck: none beyond stock classes
     - 15,255
     - 243.3 to 296.3 (own report, SS)
     - 53.0 (own report, SS)
     - full_pass3.rst
   * - full-pass-3, drive round again
     - 7f63ce2 (copy of full-pass-3's build from the second ECO round on); sign-off at 470932b
     - sign-off, SIGNOFF OPEN (27 passed, ir open)
     - +8.5 (sign-off)
     - 0 (sign-off)
     - func +12.0 at FF, shift +11.4 at FF (sign-off)
     - 0, trunk 0
     - 0 router markers; deck: none beyond stock classes
     - 15,255
     - 243.3 to 296.3 (own report, SS)
     - 53.0 (own report, SS)
     - full_pass3.rst
   * - full-pass-4
     - d551f16 to 84045bc, stage by stage (synthesis taken over by its content stamp)
     - sign-off, SIGNOFF FAIL (27 passed; slack: one input path at -0.3 ps)
     - -0.3 (sign-off)
     - -0.3 (sign-off)
     - func +12.0 at FF, shift +12.0 at FF (sign-off)
     - 0, trunk 0
     - 0 router markers; deck: none beyond stock classes
     - 15,351
     - not read
     - not read
     - full_pass4.rst
   * - full-pass-4, setup-margin round
     - 9255839 (the same build, fourth ECO round and later stages)
     - sign-off, SIGNOFF PASS (28 passed)
     - +7.4 (sign-off)
     - 0 (sign-off)
     - func +12.0 at FF, shift +12.0 at FF (sign-off)
     - 0, trunk 0
     - 0 router markers; deck: none beyond stock classes
     - 15,351
     - 245.0 to 287.2 (own report, SS)
     - 42.2 (own report, SS)
     - full_pass4.rst
   * - trunk-attempt-4
     - cdba79f, ``make signoff`` from a clean checkout with an empty build folder
     - first ECO round, stopped on RSZ-0074 in setup repair
     - -30.9 (extracted, at the ECO's start)
     - -10,362.1 (extracted, at the ECO's start)
     - +7.3 at SS, -2.7 at FF (extracted, at the ECO's start)
     - 0, trunk 0 after three repair passes
     - 0 router markers
     - not read
     - 221.9 to 328.3 (STA latency report on the extracted parasitics, every register)
     - not read by the own report
     - trunk_audit.rst
   * - full-pass-5 (trunk attempt 4, continued)
     - cdba79f with the ECO change described in full_pass5.rst (not in the history; on main since 1c49b35), the same
       checkout and build folder; stages to routing unchanged by their stamps
     - sign-off, SIGNOFF FAIL (27 passed; clocks: clock-pin slew at TT 60.9 ps on 3 pins)
     - +3.9 (sign-off)
     - 0 (sign-off)
     - +9.4 (sign-off)
     - 0, trunk 0
     - 0 router markers; deck: none beyond stock classes
     - 15,483
     - 261.4 to 328.3 (own report, SS)
     - 67.0 (own report, SS)
     - full_pass5.rst
   * - trunk-trials-5 (A to D)
     - 1c49b35 to 99161eb, fifth pass's placement
     - tree stage, trunk pass and repair passes
     - estimates +9.2 (A), -20.6 (B)
     - not read
     - not read
     - trunk 0.00 um after grouped repairs (B), 1.40 um after six (C)
     - not read
     - not read
     - 299.2 to 305.8 at most (estimate, SS)
     - 40.8 to 41.9 (estimate, SS)
     - trunk_audit.rst
   * - full-pass-6 (trunk attempt 5)
     - 99161eb moved to b2deb62 and 92f444d while it ran, fifth pass's synthesis to placement
     - sign-off, SIGNOFF PASS (28 passed)
     - +12.9 (sign-off)
     - 0 (sign-off)
     - +12.1 (sign-off)
     - 0, trunk 0
     - 0 router markers; deck: none beyond stock classes
     - 15,336
     - 245.3 to 290.7 (own report, SS)
     - 45.4 (own report, SS)
     - full_pass6.rst
   * - release-1.2 (clean checkout)
     - de5a2b8, clean clone, empty build folder; record committed as 8e9d76e
     - sign-off, SIGNOFF PASS (28 passed)
     - +10.0 (sign-off)
     - 0 (sign-off)
     - +12.0 (sign-off)
     - 0, trunk 0
     - 0 router markers; deck: none beyond stock classes in three draws
     - 15,335
     - 245.0 to 291.3 (own report, SS)
     - 46.3 (own report, SS)
     - release_1_2.rst
   * - eco1-trial
     - 78a98ee to 9db253c, a copy of release 1.2's final database outside the release build
     - route and repair; sign-off stopped after ``lvs`` failed (373 new nets open)
     - +10.0 (route's own extraction, new nets unrouted)
     - 0
     - +0.9 (route's own extraction, new nets unrouted)
     - 0, trunk 0
     - 0 router markers
     - not read
     - 299.2 at most (estimate, SS)
     - 40.5 (estimate, SS)
     - eco1.rst
   * - release-1.2-rebuild (clean checkout)
     - 78a98ee, clean clone, empty build folder, then 9db253c with no base input changed
     - sign-off, SIGNOFF PASS (28 passed); record unchanged to the last digit
     - +10.0 (sign-off)
     - 0 (sign-off)
     - +12.0 (sign-off)
     - 0, trunk 0
     - 0 router markers; final database byte for byte release 1.2's
     - 15,335
     - 245.0 to 291.3 (own report, SS)
     - 46.3 (own report, SS)
     - eco1.rst
   * - release-1.3-first (ECO 1, clean checkout)
     - 9db253c on the rebuilt release 1.2; record committed as b848019
     - sign-off, SIGNOFF PASS (29 passed, frozen included); own clock budget missed (TT slew 56.6 ps), not released
     - +10.0 (sign-off)
     - 0 (sign-off)
     - +3.4 (sign-off)
     - 0, trunk 0
     - 0 router markers; deck: none beyond stock classes in seven draws
     - 15,387
     - 245.0 to 291.3 (own report, SS)
     - 46.3 (own report, SS)
     - eco1.rst
   * - release-1.3 (ECO 1, same build)
     - cc1d31c (leaf buffers sized at TT), stages from repair on; record committed as 1bb15f5; release run at 7ba6977
     - sign-off, SIGNOFF PASS (29 passed, frozen included), ``--release`` SIGNOFF PASS (30 passed, record 22 of 22); every own check passes (TT slew 47.5 ps)
     - +10.0 (sign-off)
     - 0 (sign-off)
     - +5.7 (sign-off)
     - 0, trunk 0
     - 0 router markers; deck: none beyond stock classes in sixteen draws (327 of 384 windows)
     - 15,387
     - 245.0 to 291.3 (own report, SS)
     - 46.3 (own report, SS)
     - eco1.rst
   * - release-1.3-bench (ECO 1's bench reshaped, same build)
     - 2fd012c on release 1.3's final database; no stage after ``eco1-src`` reran
     - sign-off without ``--record``, SIGNOFF PASS (30 passed, record 22 of 22); 114 figures as the release run's
     - +10.0 (sign-off)
     - 0 (sign-off)
     - +5.7 (sign-off)
     - 0, trunk 0
     - 0 router markers; deck: none beyond stock classes in the sixteen counted draws (327 of 384 windows)
     - 15,387
     - 245.0 to 291.3 (own report, SS, release run)
     - 46.3 (own report, SS, release run)
     - eco1.rst
   * - rebuild-08822cc (ECO 1, clean clone, new machine)
     - 08822cc, every base and ECO stage from an empty build folder; not release 1.2 or 1.3 (figures differ from the clock ECO on)
     - sign-off without ``--record``, SIGNOFF PASS (30 passed, frozen included, record 22 of 22 within tolerance); own checks not run
     - +10.9 (sign-off)
     - 0 (sign-off)
     - +5.7 (sign-off)
     - 0, trunk 0
     - default draw only, none beyond stock classes (35,150 markers, 17 rules); not counted for release 1.3
     - 15,387
     - not read
     - not read
     - eco1.rst
   * - trials-clock-eco (rebuild of 08822cc, one machine)
     - a clone of main, layout inputs as 08822cc's; the base's clock ECO stage from the rebuild's route database, six runs (plain, taskset, C library routines, OpenMP, ASLR, malloc)
     - clock ECO stage; every run's outputs the same as the plain repeat's and the rebuild's
     - -13.9 (stage's SS reading)
     - not read
     - not read
     - not routed anew
     - not read
     - not read
     - 244.9 to 292.2 (stage's SS reading)
     - 47.3
     - rebuild.rst
   * - trials-full-route (rebuild of 08822cc, one machine)
     - a clone of main, layout inputs as 08822cc's; the route stage's full detailed route from the tenth trunk repair, nine runs
     - full detailed route; every run with an output wrote the rebuild's ``5_route.odb`` byte for byte; the OpenMP run with dynamic threads stopped with ``DRT-0623``, the first malloc run was killed by the OOM killer and its second run wrote the same database
     - not read
     - not read
     - not read
     - 0 router violations
     - not read
     - not read
     - not read
     - not read
     - rebuild.rst
   * - release-1.4 base (release 1.2's design)
     - rebuild of 08822cc brought forward to 1701903, every layout stage unchanged; record 03b604d
     - sign-off, ``--record`` SIGNOFF PASS (28 passed), ``--release`` SIGNOFF PASS (29 passed); own checks pass
     - +11.0 (sign-off)
     - 0 (sign-off)
     - +24.0 / +12.0 (sign-off)
     - 0, trunk 0
     - default draw none beyond stock classes (34,153 markers, 17 rules)
     - 15,335
     - 245.0 to 292.2 (own report, SS)
     - 47.3 (own report, SS)
     - rebuild.rst
   * - release-1.4 (ECO 1, same build)
     - as the base; record 03b604d
     - sign-off, ``--record`` SIGNOFF PASS (29 passed, frozen included), ``--release`` SIGNOFF PASS (30 passed, record 22 of 22); own checks and clock budgets pass
     - +10.9 (sign-off)
     - 0 (sign-off)
     - +17.4 / +5.7 (sign-off)
     - 0, trunk 0
     - 0 router markers; deck: none beyond stock classes in twenty draws (332 of 384 windows, all 268 without an SRAM)
     - 15,387
     - 245.0 to 292.2 (own report, SS)
     - 47.2 (own report, SS)
     - rebuild.rst, drc_seeds.rst
   * - place-revB (spares, dev build)
     - add9892
     - placement with 92 spare groups; sign-off's ``equiv`` and ``rtl`` on the placed database (tie nets renamed) pass
     - -0.53
     - -0.90
     - not read
     - not routed
     - not routed
     - not read
     - not built
     - not built
     - revision_b.rst
   * - tree-revB (spares, dev build and release 2.0 build)
     - add9892 (dev, on the placement before the tie nets were renamed), abb7d02 (release build, 4_cts digest d7f51dfb); the same figures in both
     - tree stage with the 184 spare flops; clock budgets met on placement estimates (TT clock-pin slew 39.2 ps, SS insertion 298.6 ps, skew 40.1 ps); 7,130 hold buffers
     - +1.0
     - 0
     - not read
     - not routed
     - not routed
     - not read
     - 298.6 (stage's SS reading)
     - 40.1
     - revision_b.rst
   * - release-2.0 (revision B)
     - clean clone of abb7d02, empty build folder; record bedca59
     - sign-off, ``--record`` SIGNOFF PASS (29 passed, frozen included), ``--release`` SIGNOFF PASS (30 passed, record 22 of 22); own checks, spare check and clock budgets pass
     - +13.3 (sign-off)
     - 0 (sign-off)
     - +17.7 / +10.7 (sign-off)
     - 0, trunk 0
     - 0 router violations; deck: none beyond stock classes in eighteen draws (329 of 384 windows, all 268 without an SRAM)
     - 15,528
     - 245.6 to 291.5 (own report, SS)
     - 45.9 (own report, SS)
     - revision_b.rst, drc_seeds.rst
   * - trial-omp-route (release 2.0's tree stage)
     - 3d56a16, ``scripts/stage_trial.sh route`` with ``env OMP_DYNAMIC=true nice -n 5 taskset -c 11-14``
     - route stage by make; no ``DRT-0623``; ``5_route.odb`` equal to release 2.0's
     - not read
     - not read
     - not read
     - 0 router violations
     - not read
     - not read
     - not read
     - not read
     - rebuild.rst
   * - tree-2.1-first (mended RTL)
     - clean clone of ea44fb0
     - tree stage stopped: ``check_placement`` DPL-0011 padding, a leaf gate one site from a spare flop
     - +8.9 (placement)
     - 0 (placement)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - release_2_1.rst
   * - release-2.1 (mended RTL)
     - clean clone begun at 91666f9, empty build folder; brought forward to 48eed0e, e74517a, d3f7105 and 61b0df9
     - sign-off at 61b0df9: SIGNOFF OPEN (28 passed, goals open on the miss rate alone); own checks and clock budgets pass; at e74517a SIGNOFF FAIL (22 passed, the workload run failing on the specification's floor); at 48eed0e SIGNOFF OPEN (28 passed, goals open)
     - +9.1 (sign-off)
     - 0 (sign-off)
     - +12.0 at worst (sign-off)
     - 0, trunk 0
     - 0 router violations; deck: the default draw passes
     - 15,715
     - up to 291.8 (own clock budgets, SS)
     - 46.9 (own clock budgets, SS)
     - release_2_1.rst
