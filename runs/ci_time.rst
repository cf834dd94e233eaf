CI time
=======

CI (``.ci/run``, which calls ``make ci``) runs the function checks (``make test``: ``signoff run --only
lock,design,bench,coverage,mutants``), the flow through placement, ``signoff run --early`` on the placed
database and the floorplan and scan check. On the CI host (15 cores) it took 31 to 36 minutes, against an aim
of 20. The four targets ran one after another, although the function checks read only the sources and share
nothing with the flow.

All figures below were measured on this machine on three cores (``taskset -c 12-14``), with the flow at
``NUM_CORES`` 8 as committed. The host's figures are estimates from them.

Where the time goes
-------------------

The CI rehearsal before the change (``env -i PATH=$PATH CI=true HOME= bash .ci/run`` on a clean clone of
4b52214, three cores) took 2,177 s:

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - What dominates
   * - ``make test`` (``-j 3``)
     - 953 s
     - mutants 952 s, bench 523 s and coverage 531 s side by side
   * - synthesis
     - 219 s
     - Yosys and ABC, one thread
   * - floorplan
     - 11 s
     -
   * - place
     - 809 s
     - the first timing-driven pass of global placement
   * - ``make early`` (``-j 3``)
     - 172 s
     - six STA runs of 21 to 32 s, then two audits of 58 and 85 s
   * - ``make check-floorplan``
     - 11 s
     -

The function checks are bound by one chain, not by cores: a separate ``-j 3`` run in the worktree used 1,638 s
of CPU in 1,000 s (163%), and its logs give the steps below. The bench's runs take 0.25 to 1.24 s each
(12.9k cycles for the sustained workload), so their length is not what costs. The cost is building the
bench. Verilator turns the testbench's main ``initial`` block, with every test task it calls, into one
coroutine of 147,000 lines (one 10 MB C++ file of 150,000 lines), which one compiler process takes about 3.5
minutes to build at ``-O1``. The command builds it three times, for the bench, for line coverage and for the
mutated design. The mutant chain also has Yosys writing
the mutated design (190 s), and then the mutant runs and proofs (about 270 s).

Placement is bound by one thread. To see where, we ran a copy of the stage's script with a timestamp after
each step, on the second full pass's floorplan database at ``-threads 3`` (932 s in all), and timed the lines
of ``global_placement`` as they were printed:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - read, utilization, padding
     - 8
   * - initial placement, Nesterov to overflow 0.63
     - 24
   * - timing-driven pass 1: ``repair_design`` (311 buffers)
     - 25
   * - timing-driven pass 1: buffer removal and rebuffering (7,148 removed, 2,230 inserted)
     - 641
   * - routability passes (four global routes), Nesterov to overflow 0.19
     - 50
   * - timing-driven pass 2 (518 buffers; 2,748 removed, 4,153 inserted)
     - 88
   * - Nesterov to overflow 0.10
     - 4
   * - scan stitching, port buffers, ``repair_design``
     - 48
   * - legalization, timing report and repair, second legalization
     - 44

The rebuffering in the first pass ran at 100% of one core throughout. It takes apart the synthesis buffer
trees (the netlist carries 6,882 buffers) over 91,277 pins. The second pass, on a netlist already rebuffered,
takes 39 s for the same pin count. Every placement in this record came out the same as the second full pass's
at eight threads: the same congestion in all four routability passes, iteration 768, and ``worst slack max
6.15`` and ``4.53``. More threads do not shorten the stage.

Change
------

``make ci`` now starts ``make test`` in the background on ``CI_CORES - NUM_CORES`` cores (7 of 15 on the host,
at least 2), and runs the flow to placement in the foreground at ``NUM_CORES``. When place passes,
``make early`` (at ``NUM_CORES``) and ``make check-floorplan`` run side by side. The logs of the background
targets are printed when they end. When place fails, early and check-floorplan are counted as failed and not
run, since they have no database to read. No check was dropped or changed: the same four targets run, with
the same signoff groups, and the bench, coverage and mutant settings are untouched. ``make test`` and
``make early`` alone still use every core (``TEST_CORES`` and ``EARLY_CORES`` default to ``nproc``).

The failure paths were run with a stand-in for the sub-make that fails chosen targets: test alone, place
(early and check-floorplan then reported as not run), and early with check-floorplan. Each gave the expected
count and a non-zero exit.

Before and after
----------------

CI rehearsals on clean clones, three cores:

.. list-table::
   :header-rows: 1

   * - Rehearsal
     - Function checks
     - Synthesis, floorplan, place
     - Early and floorplan check
     - Total
   * - before (4b52214, one after another)
     - 953 s at ``-j 3``
     - 219 + 11 + 809 s
     - 172 + 11 s
     - 2,177 s (36.3 min)
   * - after (fc29d74, side by side)
     - 1,314 s at ``-j 2``, beside the flow
     - 275 + 24 + 1,032 s
     - 154 s, together
     - 1,486 s (24.8 min)

Both ended ``4 passed, 0 failed``, with the same figures: lines and branches 100%, mutants 29 of 30 (survivor
7) and control mutants 100%, and the same placement. In the after rehearsal the function checks ran on two of
the three cores and ended 18 s before place did, so on three cores they were close to the critical path, and
synthesis and place took 56 s and 223 s longer than in the before rehearsal, where they ran alone. On the
host they get seven cores and need less than the 953 s that they took on three.

On the host we expect the flow half to set the time: synthesis 4 to 5 minutes, floorplan under one, place
13.5 to 17.8 minutes (the first figure from the before rehearsal; the second from the second full pass,
beside other work), early and the floorplan check about 3 minutes. That is about 20 to 26 minutes, down from
31 to 36, and still over the aim.

Still over the aim
------------------

The rest is place's first rebuffering, which this change leaves alone (the flow is outside it). On the same
floorplan database we ran the timed copy of the stage's script with ``remove_buffers`` before global
placement (``RSZ-0026 Removed 6882 buffers``, 6 s). At three threads:

.. list-table::
   :header-rows: 1

   * - Placement
     - Stage time
     - Timing-driven pass 1
     - Legalized HPWL
     - Worst slack, TNS after the stage's repair
   * - as committed
     - 932 s
     - 672 s
     - 562,734 um
     - +4.53 ps, 0
   * - synthesis buffers removed first
     - 320 s
     - 81 s
     - 535,693 um
     - -1.89 ps, -8.06 ps

That would bring the flow half to about 13 minutes on the host and leave the function checks as the longer
half. It costs 6.4 ps of placed slack, which the stage's ``repair_timing -skip_last_gasp`` did not win back,
so it is a flow decision and is not made here. That database was not carried past placement.

Not done, and why:

- The sustained workload and the other bench runs keep their length. They take about 1 s each, and the
  workload's figures (1000 lines per kcycle, 12.9k cycles) and its power activity stay as they were.
- Splitting the testbench's main ``initial`` block so that Verilator emits several smaller functions would
  shorten each of the three bench builds. That changes testbench code, not only run lengths or settings, and
  was not tried.
- The host's own figures were not measured; the 15-core case above is reasoned from the three-core runs.

Synthesis buffers removed before placement
------------------------------------------

The fourth full pass takes the synthesis buffers out ahead of global placement, as the trial above did. Its
first attempt stopped in the tree stage with ``no tail gate on chain 0``: with the buffers gone, the tied
outputs that synthesis had given a buffer each (the sixteen ``scan_out`` ports, ``axi_arlen``, ``axi_arsize``,
``axi_arburst`` and the low bits of ``axi_araddr``) shared one net per constant, so scan stitching took each
chain's new tail gate for the next port's tie driver and deleted it, and only ``scan_out_gate_15`` was left.
The 35 buffers that drive an output port are now held by ``dont_touch`` while the others are removed
(``RSZ-0026 Removed 6789 buffers``, against 6,824 before), and stitching stops if a ``scan_out`` port shares
its net. The rerun placed with no shared port net and all sixteen tail gates.

A CI rehearsal on a clean clone of 99a08bc, with an empty ``HOME`` and on seven cores (``taskset -c 8-14``,
beside the fourth pass's ECO rounds on the other eight), ended ``4 passed, 0 failed`` in 1,057 s (17.6 min):
synthesis 4.4 minutes, floorplan 0.3 and place 6.7, against 13.5 to 17.8 minutes for place before. The
function checks, beside the flow on two cores, were then the longer half.

A second rehearsal, on a clean clone of 2e39e42 (the fourth pass's flow and pending list), again on seven cores
and beside the release sign-off run on the rest, ended ``4 passed, 0 failed`` in 1,140 s (19.0 min).

A rehearsal on a clean clone of 21c8fa5 with the whole machine to itself (fifteen cores, empty ``HOME``) ended
``4 passed, 0 failed`` in 734 s (12.2 min), inside the 20-minute aim.

A rehearsal on a clean clone of cffc7d0 (flow scripts identical to d955837), with an empty ``HOME``, at a lower
priority (``nice -n 10``) beside a flow run at eight threads, ended ``4 passed, 0 failed`` in 935 s (15.6 min).

A rehearsal on a clean clone of 92f444d (the flow with the ``SPACED_TRUNK`` setting at its default of 0), with
an empty ``HOME``, at the lowest priority (``nice -n 19``) beside a full pass at eight threads and two trial
sessions, ended ``4 passed, 0 failed`` in 1,487 s (24.8 min).

A rehearsal on a clean clone of 927475c (``SPACED_TRUNK`` defaulting to 1, which the checks through placement
do not read), with an empty ``HOME`` and the machine to itself, ended ``4 passed, 0 failed`` in 1,024 s
(17.1 min).

A rehearsal on a clean clone of 8b21aeb (release 1.2's record and the ECO route's ``DRT-1231`` change, which the
checks through placement do not read), with an empty ``HOME`` and the machine to itself, ended
``4 passed, 0 failed`` in 774 s (12.9 min).

CI now also runs ECO 1's function checks (``make eco1-test``: lock, design, bench, coverage and mutants of
``signoff/rfs_eco1.toml`` on the patched copy). A rehearsal on a clean clone of 9db253c, with an empty ``HOME``,
at ``nice -n 10`` beside release 1.3's clean-checkout run (the ECO's stages at eight threads and two DRC draws),
ran the two sets one after the other and ended ``5 passed, 0 failed`` in 2,604 s (43.4 min): release 1.2's set
took about 15 minutes and ECO 1's 28, its mutants alone 1,692 s. The two sets now run side by side beside the
flow to placement. A rehearsal of that layout on a clean clone of 7593867, with an empty ``HOME``, at
``nice -n 15`` beside release 1.3's ``signoff run --release`` and two DRC draws, ended ``5 passed, 0 failed``
in 2,508 s (41.8 min): synthesis alone took 18 minutes there, release 1.2's function checks ended after 28
minutes and ECO 1's after 42. On a loaded machine neither layout meets the 20-minute aim. The checks of both
sets together are about twice those of one, which took 12.9 minutes with the machine to itself, and no
rehearsal on a quiet machine was run, so the aim is not shown to hold.

CI on the host for 700356c (both sets side by side beside the flow to placement, as above) passed in 1,598 s
(26.6 minutes), over the 20-minute aim. Its log was not kept, so where that time went was not read; in the loaded
rehearsal of 7593867 above, each set's longest chain was its mutants check (the command's mutation of the
design, then the build and runs of the mutated bench: 1,679 s for release 1.2's set and 2,503 s for ECO 1's),
and no quiet rehearsal with both sets has been run. The aim stays open.

A rehearsal on a clean clone of fbd6dd9 (release 1.3 as released), with an empty ``HOME`` and the machine to
itself, ended ``5 passed, 0 failed`` in 1,828 s (30.5 minutes). The flow to placement ended after 18 minutes
(synthesis 6, place 11.5) and the early checks soon after; release 1.2's function checks took 14.5 minutes (bench
349 s, coverage 379 s, mutants 860 s). ECO 1's took 30.4 minutes, bench 907 s, coverage 924 s and mutants
1,824 s, and set the time. Their files show why: Verilator turns the patched testbench's main ``initial`` block
into one C++ file of 16.0 MB, against 10.0 MB for release 1.2's, so each build of the ECO's bench takes about
2.5 times as long (the mutated bench built for about 13 minutes), and the command's mutation of the patched design
took 13.1 minutes against 4.7. The 20-minute aim is therefore not met with ECO 1's checks, on a quiet machine
either. The fix would lie in the ECO's bench patch, reshaped so that Verilator emits less code into that file; how
much each part of the patch adds to it was not read. That would change the bench that release 1.3 was signed off
with and need its own bench, coverage and mutant runs; it was not tried.

ECO 1's bench reshaped
----------------------

Two readings above were wrong, and the logs of that rehearsal show why. The command's mutation of the patched
design did not take 13.1 minutes: it ran in about a minute on its own (``--only mutants`` on the same clone, -j 4)
and then waited for cores. The command gives each bench build four cores and starts one only while a core is
free, so at ``-j 7`` the bench and coverage builds held the set's cores and the mutated design's build started
when the bench build ended (its files are dated 03:11, the bench's end). ECO 1's mutant chain was therefore
two of its 13-minute builds, one after the other.

The builds were slow because the patched bench's main ``initial`` block held every test and every task that
they call, inlined: 292 copies of ``apb_access`` (237 in release 1.2's bench), each with the ECO's stall check
inlined too. Trials on copies of the patched bench, each built as the command builds a bench (Verilator with its
flags, then ``make -j 4`` at ``-O1``), three of them side by side beside two DRC draws:

.. list-table::
   :header-rows: 1

   * - Bench
     - Largest C++ file
     - Build
   * - release 1.2's
     - 10.0 MB
     - 311 s
   * - ECO 1's as released with 1.3
     - 16.0 MB
     - 771 s
   * - the stall bookkeeping moved into a class, whose methods are not inlined
     - 12.1 MB
     - 628 s
   * - each test in a process of its own (the change below, on its own)
     - 3.4 MB
     - 71 s

Verilator's ``no_inline_task`` pragma was tried first and refused: a task that it does not inline may not read
the module's variables (``IMPURE``). The class trial gave the same logs as the released bench but saved little,
and was dropped.

The change is in the run selection of ECO 1's bench patch. The main ``initial`` block reads the run's settings
and sets ``settings_read``; each of the twelve tests is an ``initial`` block of its own that waits for it and
runs its test if the run names it, then the end-of-run checks that the main block ran before. An unknown test
still fails (``BENCH FAIL unknown test bogus``). Verilator then builds one coroutine for each test, which it
splits over several files.

The new bench behaves as the released one:

- All twelve runs print the same logs as the released bench's, paths, wall times and simulation speeds aside,
  and so do all twelve with ``+verbose``, which prints every APB access with its time (1,819 to 14,440 lines a
  run).
- ``make eco1-test`` (-j 9) passed lock, design, bench, coverage and mutants in about 6 minutes with the same
  figures as before: lines and branches 100%, mutants 29 of 30 with the same survivor and 20 of 20 in control
  logic, each mutant with the same verdict, and the same bench figures (``bench_cycles`` 12,873). Which run
  caught a mutant first differs for some mutants; the verdicts do not.
- A whole ``signoff run signoff/rfs_eco1.toml`` on release 1.3's database with the new bench is in
  ``runs/eco1.rst``.

Cores for the function checks
-----------------------------

``make ci`` now gives release 1.2's set nine cores, the fewest at which the command starts its three builds
together, and ECO 1's set the rest but one (five on the host). A rehearsal on a clean clone of 2fd012c, with an
empty ``HOME`` and the machine to itself, ended ``5 passed, 0 failed`` in 1,161 s (19.4 minutes). ECO 1's set
ended after 7.8 minutes and release 1.2's after 11.2; the flow half set the time: synthesis 6.1 minutes,
floorplan 0.5, place 10.0 and the early checks 2.7. The rehearsals of 21c8fa5 and 8b21aeb, with release 1.2's
set alone beside the flow, took 12.2 and 12.9 minutes in all.

CI on the host for 2f6a412 (release 1.3 as landed, before these changes) passed in 1,769 s (29.5 minutes).

The function checks then ran at the flow's priority. Since the flow half is the longer one, ``make ci`` now runs
both sets at ``nice -n 10``. A rehearsal on a clean clone of 90ea566, with an empty ``HOME`` and the machine to
itself, ended ``5 passed, 0 failed`` in 1,048 s (17.5 minutes), within the 20-minute aim:

.. list-table::
   :header-rows: 1

   * - Part
     - 2fd012c, same priority
     - 90ea566, function checks at nice 10
   * - ECO 1's function checks (5 cores)
     - 7.8 min
     - 7.0 min
   * - release 1.2's function checks (9 cores)
     - 11.2 min
     - 10.1 min
   * - synthesis
     - 6.1 min
     - 5.6 min
   * - floorplan
     - 0.5 min
     - 0.3 min
   * - place
     - 10.0 min
     - 9.0 min
   * - early checks and floorplan check, side by side
     - 2.7 min
     - 2.5 min
   * - total
     - 1,161 s (19.4 min)
     - 1,048 s (17.5 min)

The flow half still sets the time, and placement stays slower than in the rehearsal of 99a08bc (6.7 minutes on
seven cores): until the function checks end, the mutant runs fill the machine. The host's time for this layout
is not known until CI runs it there.

Machine record and stage digests in CI. From 80cc14d on, ``make place`` first writes the machine record (about
three to five seconds) and prints each stage's digest; CI gains no check from them. A rehearsal of 1af6069 with
an empty HOME, run beside a detailed route and DRC draws, so not a timing figure, ended ``5 passed, 0 failed`` in
774 s (12.9 minutes).

Revision B. CI loses ECO 1's function checks, since the counters are in the sources, and gains the spare stage
inside ``make place``. The function checks now take up to twelve cores (``CI_TEST_CORES``). A rehearsal of
abb7d02 on a clean clone with an empty HOME (``env -i``, fifteen cores, beside revision B's release build in
synthesis and placement, so not a clean timing figure) ended ``4 passed, 0 failed`` in 590 s (9.8 minutes): place,
check-floorplan, early and test; the sign-off command's lock check reads not applicable in a clone without the
shared lock.

A second rehearsal, of 9915f43 (release 2.0's records, the same CI inputs as abb7d02 but for scripts that CI does
not call), on a clean clone with an empty HOME and the machine otherwise idle, ended ``4 passed, 0 failed`` in
586 s (9.8 minutes).

Release 2.1. The workload run gained the two miss streams and the restart and errors runs one test each, so the
bench's twelve runs take 18.6 s of CPU (was 12.7 s). A rehearsal of 6ffb8f4 on a clean clone with an empty HOME,
at the lowest priority beside release 2.1's route and ECO stages on eight threads, ended ``4 passed, 0 failed``
in 1,139 s (19.0 minutes, 78.9 minutes of CPU). That is not a clean timing figure, and no idle rehearsal of the
new bench was run.

With the workload run failing on the specification's miss rate (bench, coverage and mutants listed in
``signoff/pending``), a rehearsal of db4894d on a clean clone with an empty HOME, at nice 10 and otherwise alone
on the machine, ended ``4 passed, 0 failed`` in about 19.5 minutes (03:01 to 03:20 by the clock). The test
target ended ``SIGNOFF PARTIAL`` with bench, coverage and mutants open, exit 0; mutants stop at their first
item when a run fails.

With the workload run's floor back at the design's rate, a rehearsal of 61b0df9 on a clean clone with an empty
HOME, at nice 10 beside the own checks and clock budgets of release 2.1's sign-off (three threads), ended ``4
passed, 0 failed`` in 1,040 s (17.3 minutes). The test target ended ``SIGNOFF PARTIAL`` with design, bench,
coverage and mutants passing, and lock not applicable, since a clone has no lock to compare.
