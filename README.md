# Logbook-RFS

Logbook-RFS is the scaled-reference fetch scheduler of one pipe of an 8K VVC decoder. It takes prediction-unit
descriptors from the syntax parser, computes each unit's reference footprint under reference picture resampling
(2:1 to 1:8), cuts it into pieces of at most sixteen 64-byte lines, looks them up in a 16 KB cache of twelve
SRAM macros, fetches misses over AXI, holds each piece until reconstruction progress covers it, and streams the
lines, realigned, to the interpolator. It is one flat block, `rfs`, on ASAP7 with `clk` at 800 MHz and an APB
clock `pclk` at 100 MHz.

![routed layout](runs/layout_routed.png)

Release 1.3 is functional ECO 1 on release 1.2: two registers, `OUTPUT_STALLS` (0x018) and `DESCRIPTOR_STALLS`
(0x01C), added to release 1.2's routed database by scripted stages (`eco/eco1`, `runs/eco1.rst`), with release
1.2's cells, pins and outline kept. **Release 1.3 is signed off**: in the release build, a clean clone begun with
an empty build folder and brought forward to cc1d31c, `make signoff` ended with `signoff run signoff/rfs_eco1.toml
--record` in **SIGNOFF PASS rfs_eco1: 29 passed** (`frozen` passing: no cell moved or removed, 377 added), the
rebuilt base's `signoff run signoff/rfs.toml --record` in **SIGNOFF PASS rfs: 28 passed** with its record
unchanged to the last digit, and every own check of both passing, the plan's clock budgets included. The record
was committed as 1bb15f5, and `signoff run signoff/rfs_eco1.toml --release` on the same build, at 7ba6977 (the
pending list emptied), ended in **SIGNOFF PASS rfs_eco1: 30 passed**, its record check comparing 22 figures. A
first build of release 1.3 had missed the plan's TT clock-pin slew budget on one new leaf (56.6 ps against 55);
the repair stage now sizes the new leaf buffers at TT, and the release reads 47.5 ps. Since the release, ECO 1's
bench patch runs each test in a process of its own, which makes its bench build in about a minute and brings CI
within its aim; the runs print the same logs, and `signoff run signoff/rfs_eco1.toml` with it on release 1.3's
final database (release build brought forward to 2fd012c) ended in **SIGNOFF PASS rfs_eco1: 30 passed** with
the release run's figures (`runs/eco1.rst`).

Release 1.2, the base of release 1.3, is the final database of `make signoff` from a clean clone of de5a2b8:
its `signoff run --record` ended in SIGNOFF PASS rfs (28 passed), `signoff run --release` in SIGNOFF PASS (29
passed), every own check passed, and the rule audit reads 0.00 um of `clk` trunk wire below M6. Main rebuilt it
on the release build's machine: the final database of the release build above is byte for byte release 1.2's
(`runs/eco1.rst`). That machine was later shut down and both releases' databases were lost with its build folder.
A clean rebuild of main (08822cc) on a newly started machine printed the release build's figures through the
base's trunk repairs and others from the clock ECO on, so it is neither release 1.2 nor release 1.3 (`runs/eco1.rst`,
"Rebuild on a new machine").

The picture above is release 1.3's routed layout; the supply grid at the tag cluster is in
`runs/grid_tag_cluster.svg`.

## Targets and measured results

"Sign-off" is each release's `signoff run ... --record` in the second `make signoff` of release 1.3's release
build at cc1d31c (release 1.2's figures equal those of its own run at de5a2b8 to the last digit; check lines in
`runs/signoff_release_1_3.txt`, figures in `runs/signoff.csv` as committed at 1bb15f5), "own" the project's checks
(`make own-checks`, `make eco1-own-checks`) in the same run on the same databases.

| Target | Specification | Release 1.2 | Release 1.3 (ECO 1) | Source |
|---|---|---|---|---|
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1000 | 1000 | 1000 | sign-off, goals |
| First-line latency (`bench_hit_latency_cycles`) | at most 15 cycles | 12 | 12 | sign-off, goals |
| Bench on RTL, synthesized and final netlists | all pass | 16 of 16 and 24 of 24 | 16 of 16 and 24 of 24 | sign-off, bench and gatesim |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 96.7%, 100% (1 survivor) | 96.7%, 100% (the same survivor) | sign-off, mutants |
| Cells (ceiling 100,000 synthesized) | about 97,000 at `WINDOW_DEPTH` 24 | 96,737 synthesized | 96,290 synthesized | sign-off, size |
| Outline | 235.98 x 158.76 um, at most 37,470 um2 | 37,464 um2 | 37,464 um2, unchanged | sign-off, placement, frozen |
| Final netlist against the RTL | proved | 4 of 53,668 points on random runs | 4 of 17,608 registers on random runs | sign-off, rtl |
| Setup, SS, func | met | +10.0 ps (TT +209.5, FF +292.9) | +10.0 ps (TT +209.3, FF +293.8) | sign-off, slack |
| Hold, func and shift, SS / FF | met | +24.7 / +12.0 ps | +18.0 / +5.7 ps | sign-off, slack |
| Slew, capacitance, port buffers | Liberty's | met | met | sign-off, electrical |
| `clk` insertion delay at SS | at most 350 ps (plan's budget 320 ps) | 245.0 to 291.3 ps | 245.0 to 291.3 ps | own clock report |
| `clk` skew at SS | at most 80 ps (plan's budget 60 ps) | 46.3 ps (sign-off 40.9) | 46.3 ps (sign-off 40.9) | own clock report; sign-off, clocks |
| Clock-pin slew at TT | at most 60 ps (plan's budget 55 ps) | 39.9 ps | 47.5 ps (own budget check 47.5 ps) | sign-off, clocks; own clock budgets |
| Port register skew | within 62.5 ps of the mean | 24.5 ps | 24.3 ps | sign-off, clocks |
| SLVT share | at most 25% of instances | 10.86% | 10.83% (11,645 of 107,557) | own SLVT check |
| Static IR drop | 3% per rail | 1.55% VDD, 1.42% VSS | 1.55% VDD, 1.42% VSS | sign-off, ir |
| DRC | no class beyond a stock block's | none | none in the default draw and fifteen more, 327 of 384 windows read (`runs/drc_seeds.rst`) | sign-off, drc |
| LVS (metal traced to cell pins) | clean | clean | clean | sign-off, lvs |
| Rule audit | zero | 0.00 um below M6 | 0.00 um below M6 | own rule audit |
| Scan shift through 16 chains | every chain | pass, 17,134 scan flops | pass, 17,200 scan flops, chains of up to 1,147 | own scan shift |
| Four-state reset simulation | no control output unknown | pass | pass (patched RTL) | own four-state check |
| Power on the workload, TT | reported | 103.3 mW (75.5 in SRAMs, estimate) | 103.3 mW | sign-off, power |

ECO 1's own targets (`signoff/rfs_eco1.toml`, each derived there) and the frozen comparison with release 1.2's
final database:

| Figure | Goal | Release 1.3 |
|---|---|---|
| `cells_moved` | 0 | 0 |
| `cells_removed` | 0 | 0 |
| `cells_added` | at most 400 (estimate 377) | 377 (66 registers, 305 gates, 6 leaf buffers) |
| `cells_resized` | recorded | 0 (the repair stage resized seven new cells, three leaf buffers among them, which count as added) |
| `nets_rerouted` | recorded | 1,008 |
| Frozen ports, pins, pin order, outline, placement | no change | 0 changes each |

Figures that rest on the fakeram macros, whose views are abstracts with typical timing only, are estimates.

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
check that applies. Functional ECO 1 is closed and released as 1.3: the RTL and bench patches, the
specification's rows, the patched synthesis, the scripted layout stages on the base's final database (the new
leaf buffers sized at TT in the repair stage), `signoff/rfs_eco1.toml` with its record and release runs (SIGNOFF
PASS with `frozen` passing), every own check with the plan's clock budgets, and the review table's rows 20
and 21. CI runs the function checks of both configurations; a rehearsal of 90ea566 with the machine to itself
ended 5 passed in 1,048 s (17.5 minutes), within the 20-minute aim (`runs/ci_time.rst`).

Open:
- Release 1.3's hold at FF is +5.7 ps, on a scan hop into a new flop, against release 1.2's +12.0 ps; the
  ECO's repair only resizes, so it cannot add the margin that the base's hold buffers gave.
- DRC draws on release 1.3 have read 327 of the die's 384 windows, every window without an SRAM among them; the
  draws seldom take a window that an SRAM covers by more than half (`runs/drc_seeds.rst`). Draws of seeds 27 to
  41 ended in PASS too, but their reports were lost with the release build's folder, so they are not counted,
  and release 1.3's database can no longer be drawn on, since main's rebuild is another layout.
- Main does not rebuild release 1.2 or 1.3 byte for byte on a newly started machine: a clean rebuild of 08822cc
  agrees with the release build through the base's trunk repairs and differs from the detailed route on (SS
  insertion 292.2 ps against 291.3 at the clock ECO, ECO 1's repair reading setup 10.9 ps against 10.0). The
  route stage repeats byte for byte on the new machine, so the difference follows the machine; what differs was
  not found. `signoff run signoff/rfs_eco1.toml` on the rebuild ended in SIGNOFF PASS rfs_eco1 (30 passed, record
  22 of 22 within its tolerance). The release databases survive only as their records, check lines and pictures
  (`runs/eco1.rst`).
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
`make eco1` and are not committed.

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
no SoC run has used yet. The views are built by `make views` and are not committed.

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

The RTL is frozen at commit fed2226, the last commit that changed `rtl/`. From freeze on, CI measures coverage
with the bench, and an RTL change needs a reason from a report, a review row or a failing test, written in its
commit message and in runs/. ECO 1's change to the RTL is a patch (`eco/eco1/rtl.patch`) applied to a copy, so
`rtl/` stays as released.

## Running

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys with
slang, Verilator, Icarus Verilog, and rumur for `make model`.

The test commands, which CI runs (`make test` and `make eco1-test`; the second needs `make eco1-src`):

    signoff run signoff/rfs.toml --only lock,design,bench,coverage,mutants
    signoff run signoff/rfs_eco1.toml --only lock,design,bench,coverage,mutants

Other targets:

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan and placement, each stage rerun only when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, aspect, macro keep-outs and orientation, pin sides, chains, layers, bands |
| `make model` | the two Murphi models with rumur |
| `make prove` | the splitter row-sum proof and its three runs that must fail, with SymbiYosys (outside CI) |
| `make signoff` | release 1.2's and ECO 1's stages to GDS and views, then `signoff run --record` of both configurations and the own checks on both (about five and a half hours on eight threads) |
| `make eco1` | ECO 1's stages from the base's final database: logic, add, place, clock, scan, stub, route, repair, finish, GDS and views |
| `make eco1-src`, `make eco1-synth` | the patched copy of the sources in `build/eco1/src`, and its synthesis with the base's settings |
| `make eco1-own-checks` | the own checks and the plan's clock budgets (`make eco1-clock-budgets`) on ECO 1's database |
| `make views` | the hand-off views from the final database, each read back (`runs/views.rst`) |
| `make layout-routed` | the routed layout picture |
| `make own-checks` | scan shift, four-state reset, rule audit, clock report, SLVT share and floorplan check on the final database |
| `make trunk-spacing` | trunk cells of the tree stage: meeting pin windows of one net, touching allowances, trunk pins beside M5 straps (fails on release 1.2's tree and the sixth pass's on three crowded leaves, and on release 1.1's, which is not spaced) |
| `make ci` | everything CI runs |

The build goes to `build/`, which may be a link to a cache folder.
