Rebuild records and release 1.4
===============================

Release 1.3's database and release 1.2's were lost with the machine of their release build, and main's clean
rebuild of 08822cc on a newly started machine is another layout: it prints the release build's figures through
the base's trunk repairs and others from the clock ECO stage on (``runs/eco1.rst``, "Rebuild on a new machine").
This record adds what a later rebuild needs to name where it departs, looks for the cause by trials on one
machine, and releases that rebuild, signed off at both levels, as release 1.4. Nothing in the design changed:
the RTL, ECO 1's patches and stages, the constraints, the flow settings and the locked limits are release 1.3's.

Machine record
--------------

Every make run that reaches a stage first runs ``scripts/machine_record.sh``, which writes the record of the
machine into the build folder (``build/machine.txt``, and ``build/machine/SHA.txt`` named by its digest, so that
every machine that ran a stage of a build keeps its record): the processor's model, family, stepping, microcode
and flags; the logical CPUs online and those in the process's affinity mask; memory; kernel release,
address-space randomization and the process's personality; the C library's version and what its loader selects
(``ld.so --list-diagnostics``: the active CPU features, the ``glibc-hwcaps`` levels and the string routines'
preferences and thresholds); the settings of the environment that the trials below vary; the GPU devices that
OpenROAD, built with GPU support, could find; the version and SHA-256 of every tool that the flow and the
sign-off command call (OpenROAD and its binary, Yosys and ABC, OpenSTA, KLayout, Icarus Verilog, Verilator with
its binary and root, SymbiYosys, Magic, Netgen, ngspice, make, bash, patch, gcc, g++, both Pythons, and a
digest of the sign-off command's package); the SHA-256 of each shared library that OpenROAD loads; and digests
of the kit's platform folder and of the flow's scripts, utilities and Makefile. Only facts that stay the same on
one machine go in (no load, free memory or date), so one machine writes the same record each time; a fact that
cannot be read is written ``unread``. Each stage that runs stores the record's digest beside its stamp
(``STAGE.machine``), so a build names the machine of each stage. The record is no stage's input.

Stage digests
-------------

After each stage, and when its inputs are unchanged, ``scripts/stage_digests.py`` writes the SHA-256 of each
file that the stage saves beside it (``FILE.sha256``) and make prints it (``digest base route
stages/5_route.odb ...``). The files are the synthesized netlist, every saved database of the base and of ECO 1
(the route stage's global route, trunk pass, ten trunk repairs and full route; the clock ECO stage's trunk
rounds; each ECO round's placed and routed database), the parasitics that the clock ECO and each ECO round
extract, and the final database, netlist and parasitics of both levels: 53 files in release 1.4's build. A
parasitics file's digest leaves out its ``*DATE`` line, and a netlist's its source attributes, which name the
RTL by its path from the checkout. The GDS files are left out, since they carry the time of writing, and so
are the DEF files, which the finish stage writes from the digested databases.

``make digests`` prints a build's whole list, and ``scripts/stage_digests.py compare LIST BUILD`` prints the
first stage, in flow order, whose digest differs from a committed list, with the count of differing digests.
It is a record for comparing builds, not a check: it exits 0 whenever it could read both lists, and 2 when the
committed list cannot be read. On release 1.4's build it printed ``all 53 digests equal the committed list``;
against a copy of the list with one digest changed it printed ``first stage that differs: base route
(stages/5_route_trunk_repair3.odb differs); 1 of 53 committed digests differ``, and given a file with a line that
is not a digest line it stopped with ``cannot read the committed list`` and exit 2.

A file digest names a stage whose result differs because the flow writes a stage's database byte for byte
again on one machine: the route stage's repeat in ``runs/eco1.rst`` and every trial below.

One dependence on the checkout's place was found while bringing the rebuild forward. Yosys writes each cell's
``(* src = ... *)`` attribute with the RTL's path from the checkout. The base's RTL lies in the checkout
(``rtl/rfs.sv``), but ECO 1's patched copy lies in ``build/eco1/src``, and with ``build/`` a link to a cache
folder the path runs through the link's target (``../../var/cache/...``). A clone of the same commit at another
path, with its build link to the same folder, synthesized ECO 1's netlist with every such attribute changed and
nothing else, and ECO 1's add stage, which hashes that netlist, would have run again. The release build
therefore stays at the path where the rebuild was made, where synthesis wrote the netlist byte for byte again
(below), and the digests leave the attributes out. The base is not affected: ``make floorplan`` in a clone at a
third path, with a build folder of its own, synthesized the base's netlist and wrote the floorplan database
byte for byte as the rebuild's (SHA-256 ``55ed007f...`` and ``fa24c054...``).

Trials on one machine
---------------------

The trials ran on the machine that made the rebuild, in the same boot (the rebuild began two minutes after it
started), from the rebuild's saved databases, each with ``scripts/stage_trial.sh`` in a work folder of its own,
at the flow's eight threads, beside the release build's sign-off runs. A trial's prefix varies one thing; the
digest list of its outputs is compared with a plain repeat (no prefix) and with the rebuild's own outputs.

.. code-block:: text

   scripts/stage_trial.sh clock-eco  build/rfs TRIAL [PREFIX...]   (make clock-eco on the route stage's database)
   scripts/stage_trial.sh route-full build/rfs TRIAL [PREFIX...]   (the route stage's last session: the full
                                                                    detailed route from the tenth trunk repair)

The clock ECO stage was tried first. On the rebuild it changes no leaf and routes no trunk net, so its database
is its input's; its other outputs are the parasitics that it extracts from the routed database at its start and
end, the leaf reports of the clock budgets at TT and SS, and the rule audit's report. Each of its six runs
wrote the same outputs, the same as the rebuild's (the audit report of the rebuild differs only in the
database path that it prints). The parasitics' digest is ``d4cc816f...`` each time, and the stage prints SS
insertion 292.2 ps and skew 47.3 ps each time, the figures of the rebuild that departed from the release build's
291.3 and 46.3 ps. Since the clock ECO stage repeated under every trial, the trials went on to the route stage's
full detailed route, whose output is the database that those figures read.

.. list-table:: Trials (digests are the first eight hex digits of the SHA-256; every trial's full list is in ``runs/rebuild_trials.txt``)
   :header-rows: 1

   * - Stage
     - Varied
     - Prefix
     - Time (s)
     - Output digest
     - Same as the plain repeat
   * - clock ECO
     - nothing (plain repeat)
     - none
     - 404
     - database ``fa02d68c``, parasitics ``d4cc816f``, all ``e2477f5e``
     - (the rebuild's outputs: same)
   * - clock ECO
     - CPUs visible
     - ``taskset -c 0-3`` (4 of 15 CPUs, eight threads)
     - 420
     - all ``e2477f5e``
     - yes
   * - clock ECO
     - C library's CPU-specific routines
     - ``env GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX,-AVX2,-FMA,-BMI1,-BMI2,-F16C,-MOVBE,-LZCNT``
     - 427
     - all ``e2477f5e``
     - yes
   * - clock ECO
     - OpenMP's thread count and affinity
     - ``env OMP_NUM_THREADS=3 OMP_PROC_BIND=true OMP_PLACES=cores OMP_DYNAMIC=true``
     - 515
     - all ``e2477f5e``
     - yes
   * - clock ECO
     - address-space randomization
     - ``setarch -R``
     - 459
     - all ``e2477f5e``
     - yes
   * - clock ECO
     - malloc's arenas
     - ``env MALLOC_ARENA_MAX=1``
     - 499
     - all ``e2477f5e``
     - yes
   * - full route
     - nothing (plain repeat)
     - none
     - 1,718
     - database ``fa02d68c`` (the rebuild's ``5_route.odb``: same), DRC report empty
     - (the rebuild's output: same)
   * - full route
     - C library's CPU-specific routines
     - as for the clock ECO stage
     - 1,664
     - ``fa02d68c``
     - yes
   * - full route
     - CPUs visible
     - ``taskset -c 0-3`` (4 of 15 CPUs, eight threads)
     - 3,045
     - ``fa02d68c``
     - yes
   * - full route
     - OpenMP's thread count, affinity and dynamic threads
     - ``env OMP_NUM_THREADS=3 OMP_PROC_BIND=true OMP_PLACES=cores OMP_DYNAMIC=true``
     - stopped after 7 (exit 134)
     - none: the router stopped at its start with ``DRT-0623`` (below)
     - no output
   * - full route
     - address-space randomization
     - ``setarch -R``
     - 1,503
     - ``fa02d68c``
     - yes
   * - full route
     - malloc's arenas
     - ``env MALLOC_ARENA_MAX=1``
     - killed at 1,975
     - none: the kernel's OOM killer ended it at 15.3 GB resident, beside both release runs
     - no output; run again below
   * - full route
     - malloc's arenas, run again
     - ``env MALLOC_ARENA_MAX=1``
     - 8,725
     - ``fa02d68c``
     - yes
   * - full route
     - OpenMP's thread count, binding and places
     - ``env OMP_NUM_THREADS=3 OMP_PROC_BIND=true OMP_PLACES=cores``
     - 1,471
     - ``fa02d68c``
     - yes
   * - full route
     - OpenMP's dynamic threads
     - ``env OMP_DYNAMIC=true`` (load average 11.9 at its start)
     - stopped after 6 (exit 134)
     - none: ``DRT-0623`` again
     - no output

The C library tunable was seen to take effect: with it, ``ld.so --list-diagnostics`` shows the FMA, AVX and AVX2
bits cleared from the active CPU features and the ``x86-64-v3`` level dropped from the active ``glibc-hwcaps``
levels (``dl_hwcaps_subdirs_active`` 0x4 against 0x6). The affinity mask, the environment and the personality
of each full-route trial's OpenROAD process were read from ``/proc`` while it ran.

What the trials found. On this machine the clock ECO stage and the full detailed route each wrote the same
outputs under every setting that let them finish: the same parasitics, leaf reports and SS insertion of 292.2 ps
from the clock ECO stage, and the same ``5_route.odb``, byte for byte, from the full route, with four of fifteen
CPUs visible, with the C library held to routines without AVX, AVX2 or FMA, without address-space
randomization, with OpenMP's thread count, binding and places changed, and with malloc held to one arena (its
second run, after the OOM killer ended the first, took about five times the plain repeat's time). So none of the settings tried
here makes the rebuild's route depart from another machine's, and nothing is pinned in ``flow/flow.mk``. The
cause of the departure from the earlier release build is still open.

One setting stops the flow instead. The first OpenMP trial set the thread count, binding, places and dynamic
threads together, and the detailed router stopped seven seconds into its session with ``[ERROR DRT-0623] OMP
threading is not working.``, thrown from ``drt::TritonRoute::main`` inside its first ``GOMP_parallel`` region,
before any net was routed. The trial was split. With the thread count, binding and places alone (the binding
held the main thread to one CPU, as ``/proc`` showed) the router wrote the rebuild's database byte for byte; with
``OMP_DYNAMIC=true`` alone it stopped again with ``DRT-0623``, after six seconds. With dynamic threads on,
OpenMP may give a parallel region fewer threads than asked, by the machine's load (a load average of 11.9 on 15
CPUs at the second start, and 17.3 five minutes before the first); how the router's check reads that was not
looked into, and neither setting was tried on an idle machine. The flow passes the caller's OpenMP settings on
to every tool, so an environment with ``OMP_DYNAMIC=true`` can fail the route stage on a loaded machine. It
fails loudly and writes no database, so no other layout can come of it; since no trial showed it to change an
output, it is listed as open (README) and not pinned.

From revision B on, ``flow/flow.mk`` sets ``OMP_DYNAMIC=false`` for every tool call, with ``DRT-0623`` as the
reason: it is exported to every recipe and prefixed to each OpenROAD, ORFS and KLayout call. One trial shows the
router running with dynamic threads asked for by the caller: ``scripts/stage_trial.sh route`` ran the whole
route stage by make from release 2.0's tree stage, with ``env OMP_DYNAMIC=true nice -n 5 taskset -c 11-14`` in
front of make, beside release 2.0's build (eight threads on all fifteen CPUs) on a loaded machine. ``/proc``
showed ``OMP_DYNAMIC=true`` in make's environment and ``OMP_DYNAMIC=false`` in the router's. The stage ran
through in 4,639 s with no ``DRT-0623``, its detailed route ended with 0 violations, and its ``5_route.odb``
equals release 2.0's byte for byte (``14ace333...``). The machine record of that trial reads ``OMP_DYNAMIC:
false``, since make writes it under the same export.

Release 1.4
-----------

Item by item, the release build and its runs:

- Build. ``make eco1`` ran in a clean clone of 08822cc with an empty build folder at eight threads on the
  machine whose record is ``runs/machine_release_1_4.txt`` (4 h 48 min; ``runs/eco1.rst``, "Rebuild on a new
  machine"). The record was written later, in the same boot of the same machine (it had started two minutes
  before the build), since the build predates the script. In between, the package log shows no install after the
  machine's set-up (08:28, the build began at 08:30), and no file of the platform, the flow's scripts or the
  sign-off command is newer than the build's start; the tool binaries carry no dates to read. The build's 53
  stage digests are ``runs/digests_release_1_4.txt``, listed by ``make digests`` on the build.
- Brought forward. The clone was laid again at the same path with the same build folder and brought to
  1701903. ``make finish`` and then ``make signoff`` printed ``inputs unchanged`` for every base stage (synthesis
  to finish) and every ECO stage from logic to views. ECO 1's ``src`` and ``synth`` stages ran again, since the
  copied ``flow`` folder changed (the stage macros now print digests and write the machine record); the
  synthesized netlist was byte for byte the rebuild's (SHA-256 ``85f77166...`` before and after), so ECO 1's add
  stage and every stage after it printed ``inputs unchanged``. The base's GDS and view stages ran for the first
  time in this build, since ``make eco1`` had not needed them, on the unchanged final database; their read-back
  ended ``readback: 0 failed``. Those stages and ECO 1's ``src`` and ``synth`` store the digest of the machine
  record's first form (``83a852e4...``), written before the record named the GPU devices; the build keeps both
  forms in ``build/machine/``, and they differ only in that line. A first attempt, from a clone at another path,
  ran only ECO 1's ``src`` and ``synth`` stages (``make eco1-synth``) and wrote ECO 1's netlist with other source
  attributes (above); the rebuild's netlist was put back from a copy, and synthesis ran again at the rebuild's
  path.
- ``make signoff SIGNOFF_JOBS=7`` (both sign-off runs at seven jobs, beside the trials):
  ``signoff run signoff/rfs.toml -j 7 --record`` ended **SIGNOFF PASS rfs: 28 passed** (2,769 s), ``make
  own-checks`` ``own checks: 0 failed``, ``signoff run signoff/rfs_eco1.toml -j 7 --record`` **SIGNOFF PASS
  rfs_eco1: 29 passed** (2,138 s), with ``frozen`` passing against the same build's base (0 changes to ports,
  pins, pin order, outline and placement), and ``make eco1-own-checks`` ``own checks: 0 failed`` with the clock
  budgets met at TT and SS. The checkout was brought to 551027a while the run went on; that commit changes only
  the machine record's script. Check lines: ``runs/signoff_release_1_4.txt``. The record (``runs/signoff.csv``)
  was committed as 03b604d.
- Release runs. On the same build at 03b604d, side by side at four jobs each, ``signoff run signoff/rfs.toml
  --release`` ended **SIGNOFF PASS rfs: 29 passed** and ``signoff run signoff/rfs_eco1.toml --release`` **SIGNOFF
  PASS rfs_eco1: 30 passed**, each with its record check comparing 22 figures and the pending list empty. Release
  1.4 is signed off.

.. list-table:: Releases 1.2 and 1.3 (as released) and release 1.4 (the record runs and own checks of each)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.4, base
     - Release 1.3
     - Release 1.4, ECO 1
   * - Setup, func, SS / TT / FF (ps)
     - +10.0 / +209.5 / +292.9
     - +11.0 / +210.1 / +289.3
     - +10.0 / +209.3 / +293.8
     - +10.9 / +208.7 / +289.6
   * - Hold, func and shift, SS / TT / FF (ps)
     - +24.7 / +18.0 / +12.0
     - +24.0 / +17.6 / +12.0
     - +18.0 / +11.2 / +5.7
     - +17.4 / +11.0 / +5.7
   * - Clock-pin slew at TT (ps)
     - 39.9
     - 40.2
     - 47.5
     - 49.0
   * - ``clk`` skew, sign-off (ps); own clock report at SS
     - 40.9; 46.3
     - 41.8; 47.3
     - 40.9; 46.3
     - 41.8; 47.2
   * - ``clk`` insertion at SS, own clock report (ps)
     - 245.0 to 291.3
     - 245.0 to 292.2
     - 245.0 to 291.3
     - 245.0 to 292.2
   * - Port register skew (ps)
     - 24.5
     - 25.2
     - 24.3
     - 25.1
   * - Power on the workload, TT (mW)
     - 103.257
     - 103.256
     - 103.334
     - 103.331
   * - Cell area (um2); wire (um)
     - 15,335; 755,959
     - 15,334.6; 755,884
     - 15,386.8; 763,266
     - 15,386.5; 763,242
   * - Logic instances; SLVT share (own check)
     - 107,180; 10.86%
     - 107,175; 10.87%
     - 107,557; 10.83%
     - 107,552; 10.83%
   * - DRC stock markers in the default draw
     - 34,249 in 17 rules
     - 34,153 in 17 rules
     - not in the record
     - 35,150 in 17 rules
   * - ``nets_rerouted``
     - --
     - --
     - 1,008
     - 955

Hold at FF. The ECO's hold margin at FF is +5.7 ps in release 1.4 (5.716 ps) as in release 1.3 (5.701 ps),
against +12.0 ps in release 1.2 and in release 1.4's base (12.018 and 12.039 ps). The worst hold path of the ECO
is again a scan hop into a new flop; the ECO's repair stage only resizes new cells, so it cannot add the hold
buffers that gave the base its 12 ps margin.

What went unchecked
-------------------

- The cause of the departure from the earlier release build. The trials found no setting that changes a stage's
  output on this machine. What they did not vary: the processor model and its microcode, the kernel, the tool
  binaries and libraries, the kit's files, and the thread count (pinned at eight in every trial, as in the
  flow). The earlier machine kept no record, so none of these can be compared with it now.
- The trials ran the clock ECO stage and the route stage's last session from saved databases. The trunk pass,
  its repairs and the global route before them, the ECO rounds and ECO 1's stages were not run under the varied
  settings; the trunk repairs printed the release build's figures in the rebuild.
- A trial's digest compares outputs byte for byte, so a trial that changed the output would have named only
  the file; the ``scripts/database_digest.tcl`` lists that would name the first object that differs were not
  needed, since no output differed.
- ``OMP_DYNAMIC=true`` stopped the detailed router (above), so that trial has no output to compare; the OpenMP
  trial without it (thread count, binding and places) has one.
- The machine record of release 1.4 was written after its build, in the same boot; the tool binaries carry no
  dates, so their sameness over that time rests on the package log and the boot, not on a reading taken at the
  build's start.
- No rebuild has yet been made on another machine against this record: the trials and every run above ran on
  the machine of the rebuild, in the boot that made it (section "Later machines" below is empty).

Later machines
--------------

A rebuild on a machine whose record differs from ``runs/machine_release_1_4.txt`` is to be made from a clean
clone, compared with ``scripts/stage_digests.py compare runs/digests_release_1_4.txt build``, and recorded here
with the first stage whose digest differs and the lines in which the two machine records differ. None has been
made yet.

At the start of revision B's work (2026-12-27, 21:02 UTC) we wrote the machine record again with
``scripts/machine_record.sh /tmp/mr`` from a shell, before any change to the flow. Its digest was
``e786b59f...``, the same as release 1.4's, and the two records differ in no line below their headers: the
same machine in the same boot (up 12 h 34 min). So no later-machine rebuild of release 1.4 arose, and none was
started.

The records that make writes from revision B's flow on differ from release 1.4's in one line, ``OMP_DYNAMIC:
false`` against ``unset``, since ``flow/flow.mk`` now exports that setting to every tool call (digest
``d3a80e89...`` for revision B's release build).
