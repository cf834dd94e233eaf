# Logbook-RFS

Logbook-RFS is the scaled-reference fetch scheduler of one pipe of an 8K VVC decoder. It takes prediction-unit
descriptors from the syntax parser, computes each unit's reference footprint under reference picture resampling
(2:1 to 1:8), cuts it into pieces of at most sixteen 64-byte lines, looks them up in a 16 KB cache of twelve
SRAM macros, fetches misses over AXI, holds each piece until reconstruction progress covers it, and streams the
lines, realigned, to the interpolator. It is one flat block, `rfs`, on ASAP7 with `clk` at 800 MHz and an APB
clock `pclk` at 100 MHz.

![routed layout](runs/layout_routed.png)

Release 1.4 is release 1.3's design, functional ECO 1 on release 1.2's base, rebuilt from a clean checkout on
the machine the project now has and signed off at both levels (`runs/rebuild.rst`). Nothing in the design
changed. Its build is main's clean rebuild of 08822cc, made with an empty build folder, kept whole, and brought
forward to 1701903, where `make signoff` printed `inputs unchanged` for every base and ECO layout stage. That
run ended with `signoff run signoff/rfs.toml --record` in **SIGNOFF PASS rfs: 28 passed**, `signoff run
signoff/rfs_eco1.toml --record` in **SIGNOFF PASS rfs_eco1: 29 passed** (`frozen` passing against the same
build's base: no cell moved or removed, 377 added), and every own check of both passing, the plan's clock budgets
included. The record was committed as 03b604d, and on the same build at that commit `signoff run signoff/rfs.toml
--release` ended in **SIGNOFF PASS rfs: 29 passed** and `signoff run signoff/rfs_eco1.toml --release` in **SIGNOFF
PASS rfs_eco1: 30 passed**, each record check comparing 22 figures. The build's machine record
(`runs/machine_release_1_4.txt`) and the digests of its 53 saved stage files (`runs/digests_release_1_4.txt`) are
committed with it, so that a later rebuild names the first stage where it departs (`scripts/stage_digests.py
compare`). Trials on the build's machine varied the CPUs visible, the C library's CPU-specific routines,
OpenMP's settings, address-space randomization and malloc's arenas, on the clock ECO stage and on the full
detailed route. None changed a stage's output, so nothing is pinned, and why main's builds depart from the earlier release build is
still open. OpenMP's dynamic threads stop the detailed router with `DRT-0623`, listed as open below.

Releases 1.2 and 1.3 were signed off on an earlier machine, which was later shut down, and their databases were
lost with its build folder. **Main no longer builds their databases**: on the machine of release 1.4's build it
builds release 1.4's, which agree with theirs through the base's global route and trunk repairs and differ from
the detailed route on; on another machine, `scripts/stage_digests.py compare` names the first stage that differs
from release 1.4. Releases 1.2 and 1.3 stay below as history, with their records (`runs/signoff_release_1_3.txt`,
and `runs/signoff.csv` as committed at 1bb15f5).

The picture above is release 1.4's routed layout (the ECO's final database); the supply grid at the tag cluster
is in `runs/grid_tag_cluster.svg`.

## Targets and measured results

"Sign-off" is each configuration's `signoff run ... --record` in release 1.4's `make signoff` (check lines in
`runs/signoff_release_1_4.txt`, figures in `runs/signoff.csv` as committed at 03b604d), and "own" is the project's
checks (`make own-checks`, `make eco1-own-checks`) in the same run, on the same databases. The base column is
release 1.2's design as rebuilt in release 1.4's build, and the ECO column is release 1.3's design in the same
build.

| Target | Specification | Release 1.4, base | Release 1.4, ECO 1 | Source |
|---|---|---|---|---|
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1000 | 1000 | 1000 | sign-off, goals |
| First-line latency (`bench_hit_latency_cycles`) | at most 15 cycles | 12 | 12 | sign-off, goals |
| Bench on RTL, synthesized and final netlists | all pass | 16 of 16 and 24 of 24 | 16 of 16 and 24 of 24 | sign-off, bench and gatesim |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 96.7%, 100% (1 survivor) | 96.7%, 100% (the same survivor) | sign-off, mutants |
| Cells (ceiling 100,000 synthesized) | about 97,000 at `WINDOW_DEPTH` 24 | 96,737 synthesized | 96,290 synthesized | sign-off, size |
| Outline | 235.98 x 158.76 um, at most 37,470 um2 | 37,464 um2 | 37,464 um2, unchanged | sign-off, placement, frozen |
| Final netlist against the RTL | proved | 4 of 53,668 points on random runs | 4 of 53,866 points on random runs | sign-off, rtl |
| Setup, SS, func | met | +11.0 ps (TT +210.1, FF +289.3) | +10.9 ps (TT +208.7, FF +289.6) | sign-off, slack |
| Hold, func and shift, SS / FF | met | +24.0 / +12.0 ps | +17.4 / +5.7 ps | sign-off, slack |
| Slew, capacitance, port buffers | Liberty's | met | met | sign-off, electrical |
| `clk` insertion delay at SS | at most 350 ps (plan's budget 320 ps) | 245.0 to 292.2 ps | 245.0 to 292.2 ps | own clock report |
| `clk` skew at SS | at most 80 ps (plan's budget 60 ps) | 47.3 ps (sign-off 41.8) | 47.2 ps (sign-off 41.8) | own clock report; sign-off, clocks |
| Clock-pin slew at TT | at most 60 ps (plan's budget 55 ps) | 40.2 ps | 49.0 ps (own budget check 49.0 ps) | sign-off, clocks; own clock budgets |
| Port register skew | within 62.5 ps of the mean | 25.2 ps | 25.1 ps | sign-off, clocks |
| SLVT share | at most 25% of instances | 10.87% | 10.83% | own SLVT check |
| Static IR drop | 3% per rail | 1.55% VDD, 1.42% VSS | 1.55% VDD, 1.42% VSS | sign-off, ir |
| DRC | no class beyond a stock block's | none in the default draw | none in the default draw and nineteen more; 332 of 384 windows read, every one of the 268 without an SRAM (`runs/drc_seeds.rst`) | sign-off, drc |
| LVS (metal traced to cell pins) | clean | clean | clean | sign-off, lvs |
| Rule audit | zero | 0.00 um below M6 | 0.00 um below M6 | own rule audit |
| Scan shift through 16 chains | every chain | pass, 17,134 scan flops | pass, 17,200 scan flops, chains of up to 1,147 | own scan shift |
| Four-state reset simulation | no control output unknown | pass | pass (patched RTL) | own four-state check |
| Power on the workload, TT | reported | 103.3 mW (75.5 in SRAMs, estimate) | 103.3 mW | sign-off, power |

ECO 1's own targets (`signoff/rfs_eco1.toml`, each derived there) and the frozen comparison with the base's
final database of the same build:

| Figure | Goal | Release 1.4 |
|---|---|---|
| `cells_moved` | 0 | 0 |
| `cells_removed` | 0 | 0 |
| `cells_added` | at most 400 (estimate 377) | 377 (66 registers, 305 gates, 6 leaf buffers) |
| `cells_resized` | recorded | 0 (the repair stage resized seven new cells, three leaf buffers among them, which count as added) |
| `nets_rerouted` | recorded | 955 |
| Frozen ports, pins, pin order, outline, placement | no change | 0 changes each |

Figures that rest on the fakeram macros, whose views are abstracts with typical timing only, are estimates.
Release 1.3's figures, for comparison: setup +10.0 ps, hold +18.0 / +5.7 ps, clock-pin slew 47.5 ps, insertion
up to 291.3 ps and skew 46.3 ps, `nets_rerouted` 1,008 (`runs/rebuild.rst` sets both releases side by side).

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the integration notes (`doc/integration.rst`),
the review table (`doc/design_review.rst`), two Murphi models of the protocol (`make model`, outside CI), the
full RTL of every unit, the self-checking top-level bench with its Python reference model, constraints for both
modes and the flow's own set (`flow/rfs_flow.sdc`), and every flow stage: synthesis that keeps the RTL's register
names, floorplan on the fixed outline, power grid, scan stitching (16 chains, restitched by leaf after the tree),
placement, clock tree with leaf gates, leaf balancing and a `scan_en` tree built by clusters, routing with the
trunk on M6 and M7 and routed alone in detail, four scripted ECO rounds on the routed database, fill, GDS, and
the hand-off views with their read-back (`make views`). Static IR drop is closed by a denser grid: M8 and M9 at
10.8 um and bank straps 0.408 um wide with five-column stacks (`runs/power_grid.rst`). Sign-off passes every
check that applies. Functional ECO 1 is closed: the RTL and bench patches, the specification's rows, the patched
synthesis, the scripted layout stages on the base's final database (the new leaf buffers sized at TT in the
repair stage), `signoff/rfs_eco1.toml`, every own check with the plan's clock budgets, and the review table's
rows 20 and 21. Release 1.4 is signed off at both levels (`--record` and `--release` runs, SIGNOFF PASS at rfs
and at rfs_eco1), with every own check of both passing. Every build writes a record of its machine and a digest
beside each saved stage database, and release 1.4's are committed (`runs/rebuild.rst`). CI runs the function checks of both configurations; a rehearsal of 90ea566 with
the machine to itself ended 5 passed in 1,048 s (17.5 minutes), within the 20-minute aim (`runs/ci_time.rst`).

Open:
- The ECO's hold margin at FF is +5.7 ps (5.716 ps in release 1.4, 5.701 in release 1.3), on a scan hop into a
  new flop, against +12.0 ps in release 1.2 and in release 1.4's base. The ECO's repair only resizes, so it
  cannot add the margin that the base's hold buffers gave.
- DRC draws on release 1.4's final database have read 332 of the die's 384 windows, every one of the 268
  without an SRAM among them, in twenty distinct draws that all passed with stock classes only. The 52 unread
  windows lie under SRAMs (3 in part, 49 by more than half), which the draws seldom take (`runs/drc_seeds.rst`).
- Main's build on release 1.4's machine departs from the earlier release build from the base's detailed route
  on, and why is not known. Trials on release 1.4's machine varied, one at a time, the CPUs in the
  affinity mask, the C library's CPU-specific routines, OpenMP's settings, address-space randomization and
  malloc's arenas, on the clock ECO stage and on the full detailed route; none changed the output, so nothing is pinned
  (`runs/rebuild.rst`). The earlier machine kept no record, so what differed between the machines cannot
  be read now; a later rebuild names its first differing stage against `runs/digests_release_1_4.txt`.
- With `OMP_DYNAMIC=true` in the environment, the detailed router stopped at its start with `DRT-0623` ("OMP
  threading is not working") on the loaded machine, since OpenMP may then give fewer threads than asked. The
  flow passes the caller's OpenMP settings on to every tool; the stage fails, so no other layout can come of it,
  and the setting is not pinned, since no trial showed it to change an output.
- ECO 1's synthesized netlist names the patched RTL by its path from the checkout, which runs through the build
  link's target, so a checkout at another path with the same build folder synthesizes a netlist with other
  source attributes, and ECO 1's add stage and those after it run again. The stage digests leave the attributes
  out.
- The ECO route's fix for `DRT-1231`, a pin without access point (`runs/eco_pin_access.rst`), is under
  `ECO_EDGE_NETS`, which the base leaves off and ECO 1's routes turn on; no `DRT-1231` came up in ECO 1.
- `make trunk-spacing` fails on release 1.2's tree stage on three crowded leaves whose pin windows meet. The
  trunk pass and its repairs leave no wire below M6 there, so the check stays outside the own checks.
- Release 1.2's skew and insertion delay at SS are 4.1 ps above release 1.1's, and its power is 0.18 mW higher,
  on the spaced tree (`runs/release_1_2.rst`); all stay within the plan's clock budgets.
- The trunk's history: release 1.1 had 253.5 um of `clk` trunk wire below M6, and five attempts are recorded in
  `runs/trunk_audit.rst`. The fifth keeps each leaf within 2 um of the tree's place and is the one released.
- The sign-off run's bank powers are each bank's Liberty power on the workload plus the limit's 5 and 2 mW
  (7.3 and 4.3 mW), so the grid is judged at more than the requirement's assumption. A lower load can only lower
  the drop.
- The cell count is twice the plan's 50,000, because the line state in flops, the output queue and the window
  entries are larger than the plan estimated. It is reported, not padded or cut.
- One surviving mutant remains in the sign-off run: bit 10 of the splitter's first-piece row sum stuck at 0. A
  SymbiYosys proof (`make prove`, `runs/splitter_proof.rst`) shows that under the footprint unit's clamp, itself
  proved from the footprint unit, bits 9 and 10 of that sum are never set while a footprint is valid, so the
  mutant changes no port then. The bench does not kill it, so sign-off still counts it as a survivor.
- The four-state reset check lists six data registers that stay unknown beside their reset valid bits; each
  is named in the check with its qualifier.
- Four points of the rtl check (the top bit of each chroma clamp of the footprint unit) rest on the check's
  random runs, not on a proof (`runs/equivalence.rst`).

## Release 1.4

Release 1.4 is release 1.3's design rebuilt on the machine the project now has (`runs/rebuild.rst`). Its build
is main's clean rebuild of 08822cc: a clean clone with an empty build folder, `make eco1` at eight threads
(4 h 48 min), kept whole and brought forward to 1701903, where `make signoff` printed `inputs unchanged` for
every base and ECO layout stage (ECO 1's copy and synthesis ran again, since the copied flow folder changed,
and wrote the same netlist byte for byte; the base's GDS and views ran for the first time in that build). Its
`--record` runs ended in SIGNOFF PASS rfs (28 passed) and SIGNOFF PASS rfs_eco1 (29 passed, `frozen` passing
against the same build's base), every own check of both passed, the record was committed as 03b604d, and the
`--release` runs at that commit ended in SIGNOFF PASS rfs (29 passed) and SIGNOFF PASS rfs_eco1 (30 passed). Its
machine record and stage digests are committed (`runs/machine_release_1_4.txt`, `runs/digests_release_1_4.txt`).
Against release 1.3, the ECO reads setup +10.9 ps (+10.0), hold at SS +17.4 ps (+18.0) and at FF +5.7 ps (the
same), TT clock-pin slew 49.0 ps (47.5), SS insertion up to 292.2 ps (291.3) and skew 47.2 ps (46.3), five
fewer hold buffers in the base, and 955 nets rerouted by the ECO (1,008). Known limits: hold at FF of +5.7 ps,
DRC on 332 of 384 windows (all 268 without an SRAM) across twenty draws, the SRAM figures that rest on typical-only abstracts, and the open cause of the departure from the
earlier release build. The views are built by `make eco1` and are not committed.

## Release 1.3

Release 1.3 is functional ECO 1 on release 1.2 (`runs/eco1.rst`): `OUTPUT_STALLS` and `DESCRIPTOR_STALLS`
(`doc/interface.rst`), added as 377 cells (66 registers, 305 gates, six leaf buffers fed from the last trunk
level, with stubs on M6 and M7) by the stages of `make eco1` on a copy of release 1.2's final database. The
release build is a clean clone made at 78a98ee with an empty build folder, where `make views` rebuilt release 1.2
byte for byte; it was brought forward to 9db253c for a first build of the ECO, whose clock-pin slew at TT missed
the plan's budget on one leaf, and then to cc1d31c, which changes only the repair stage (the leaf buffers sized at
TT). `make signoff` there reran the repair stage and those after it, and printed `inputs unchanged` for every base
stage and every earlier ECO stage. Its `signoff run signoff/rfs_eco1.toml --record` ended in SIGNOFF PASS rfs_eco1
(29 passed) with `frozen` passing, the record was committed as 1bb15f5, and `signoff run signoff/rfs_eco1.toml
--release` on the same build, with that record and at 7ba6977 (the pending list emptied), ended in SIGNOFF PASS
rfs_eco1 (30 passed, its record check comparing 22 figures). Every own check on the ECO's database passes: scan
shift through the 16 chains (up to 1,147 flops), four-state reset on the patched RTL, rule audit at zero, clock
report, SLVT share, floorplan check and the plan's clock budgets (TT clock-pin slew 47.5 ps against 55, SS
insertion 291.3 ps against 320 and skew 46.3 ps against 60). Known limits: hold at FF of +5.7 ps, DRC on 327 of
384 windows across sixteen draws, and the SRAM figures that rest on typical-only abstracts. The views are built by
`make eco1` and are not committed. Release 1.3's database was lost with the machine of its release build, and
main no longer builds it: on the machine of release 1.4's build, main builds release 1.4.

## Release 1.2

Release 1.2 is the final database of `make signoff` run from a clean clone of de5a2b8 with an empty build
folder, with nothing changed while it ran (`runs/release_1_2.rst`). Its `signoff run --record` ends in
SIGNOFF PASS (28 passed), every own check passes and the rule audit reads zero. Its record was committed as
8e9d76e, on top of de5a2b8 with no other change, and `signoff run --release` on the same build with that
record ended in SIGNOFF PASS (29 passed, its record check included). Two more DRC draws, seeds 4 and 5, found
only stock classes (`runs/drc_seeds.rst`).
Figures worse than release 1.1's, each with its cause in the record: hold at FF 0.014 ps lower (both end at the
hold repair's 12 ps margin), power 0.18 mW higher (tree buffers and dummy loads of the spaced tree), SLVT share
0.05 points higher (threshold swaps of the setup repairs and 226 fewer instances), skew and insertion delay at SS
4.1 ps higher, and wire 1.2% longer. Known limits: SRAM figures that rest on typical-only abstracts, DRC on 179
of 384 windows across three draws (counted since by `scripts/drc_windows.py`), three crowded leaves in the tree stage's spacing check, and an abstract that
no SoC run has used yet. The views are built by `make views` and are not committed. Release 1.2's database was
lost with the machine of release 1.3's build, and main no longer builds it: release 1.4's base is main's build
of the same design.

## Release 1.1

Release 1.1 is the final database of the fourth full pass, built stage by stage to 9255839
(`runs/release_1_1.rst`). `signoff run --record` at 9255839 ends in SIGNOFF PASS (28 passed), and
`signoff run --release`, run after it on the same build at 2e39e42, ends in SIGNOFF PASS (29 passed, its record
check included). Known limits: trunk wire below M6 in the rule audit (253.5 um on 170 `clk` nets), SRAM figures
that rest on typical-only abstracts, DRC on 77 of 384 windows in the sign-off run (two further draws of 77 windows
each, seeds 2 and 3, found only stock classes, `runs/drc_seeds.rst`), and an abstract that no SoC run has used
yet.
The views are built by `make views` and are not committed.

## Release 1.0

Release 1.0 is the final database of the third full pass, built at 7f63ce2, with its sign-off runs at 470932b
(`runs/release_1_0.rst`). `signoff run --record` ends in SIGNOFF OPEN (27 passed, IR drop open), and
`signoff run --release` on the same build ends in SIGNOFF FAIL, as it must while anything is open: ir, and record,
since the release run compared its figures with the second pass's record, which the record run replaced while
both ran. Release 1.0 was not signed off. Known limits: static IR drop at 3.66% against 3%, trunk wire below M6 in
the rule audit, SRAM figures that rest on typical-only abstracts, DRC on 77 of 384 windows, and an abstract that
no SoC run has used yet. The views are built by `make views` and are not committed.

## RTL freeze

The RTL is frozen at commit 326b73d, which merged released ECO 1's RTL and bench changes into `rtl/` and `tb/`
(the merged files equal ECO 1's patched copy, `runs/revision_b.rst`). From freeze on, CI measures coverage with
the bench, and an RTL change needs a reason from a report, a review row or a failing test, written in its commit
message and in runs/. The earlier freeze was fed2226, release 1.2's RTL.

## Running

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys with
slang, Verilator, Icarus Verilog, SymbiYosys with z3 for `make prove`, and rumur for `make model`.

The test command, which CI runs (`make test`):

    signoff run signoff/rfs.toml --only lock,design,bench,coverage,mutants

Other targets:

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan and placement with the spare groups, each stage rerun only when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, aspect, macro keep-outs and orientation, pin sides, chains, layers, bands |
| `make model` | the two Murphi models with rumur |
| `make prove` | the splitter row-sum proof and its three runs that must fail, and the stall counters' proofs with their eleven mutants that must fail, with SymbiYosys (outside CI) |
| `make signoff` | every stage to GDS and views, then `signoff run signoff/rfs.toml --record` (at `SIGNOFF_JOBS` jobs, every core by default), the own checks and the plan's clock budgets |
| `make own-checks` | scan shift, four-state reset, rule audit, clock report, SLVT share, spare check and floorplan check on the final database |
| `make clock-budgets` | the plan's clock budgets (TT clock-pin slew 55 ps, SS skew 60 ps and insertion 320 ps) on parasitics extracted from the final database |
| `make spare-check` | the spare check alone (`SPARE_DB`, the final database by default) |
| `make spare-map` | the table of spare groups in `doc/spare_map.rst`, from the final database |
| `make check-cases` | each own check once on its planted fault, where it must fail (`tests/cases/README.rst`) |
| `make digests` | the SHA-256 of every saved stage database of the build, in flow order; `scripts/stage_digests.py compare LIST build` names the first stage that differs from a committed list |
| `make machine-record` | the record of the machine in `build/machine.txt` (every make run that reaches a stage writes it) |
| `scripts/stage_trial.sh` | the route stage, the clock ECO stage or the full detailed route again from a build's databases, under one varied setting, with the digest of its outputs (`runs/rebuild.rst`) |
| `make views` | the hand-off views from the final database, each read back (`runs/views.rst`) |
| `make layout-picture`, `make layout-routed` | the placed picture with the spare groups marked, and the routed picture |
| `make trunk-spacing` | trunk cells of the tree stage: meeting pin windows of one net, touching allowances, trunk pins beside M5 straps (outside the own checks) |
| `make ci` | everything CI runs |

Release 1.4 is built from a clean clone of its release commit, whose make file still holds ECO 1's stages:

    git clone REPOSITORY rfs-1.4 && cd rfs-1.4 && git checkout 03b604d && make signoff

which builds release 1.2's base and ECO 1 on it and signs off both configurations (about five and a half hours
on eight threads).

The build goes to `build/`, which may be a link to a cache folder.
