# Logbook-RFS

Logbook-RFS is the scaled-reference fetch scheduler of one pipe of an 8K VVC decoder. It takes prediction-unit
descriptors from the syntax parser, computes each unit's reference footprint under reference picture resampling
(2:1 to 1:8), cuts it into pieces of at most sixteen 64-byte lines, looks them up in a 16 KB cache of twelve
SRAM macros, fetches misses over AXI, holds each piece until reconstruction progress covers it, and streams the
lines, realigned, to the interpolator. It is one flat block, `rfs`, on ASAP7 with `clk` at 800 MHz and an APB
clock `pclk` at 100 MHz.

![routed layout](runs/layout_routed.png)

`rfs` is **signed off by the sign-off command**, and its released database is release 1.2
(`runs/release_1_2.rst`): `make signoff` run from a clean clone of de5a2b8 with an empty build folder, every
stage to GDS and hand-off views. Its `signoff run signoff/rfs.toml --record` ended in
**SIGNOFF PASS rfs: 28 passed** (`runs/signoff_release_1_2.txt`, figures in `runs/signoff.csv`, committed as
8e9d76e), every own check passed, and the rule audit reads 0.00 um of `clk` trunk wire below M6.
`signoff run --release` on the same build, with that record, ended in **SIGNOFF PASS rfs: 29 passed**, its
record check comparing 22 figures with the record run's. The picture above is its routed layout
(`make layout-routed`); the supply grid at the tag cluster is in `runs/grid_tag_cluster.svg`.

Release 1.2 carries the fifth attempt at the trunk, under the flow setting `SPACED_TRUNK` (default 1), first
signed off in the sixth full pass (`runs/full_pass6.rst`). Release 1.1, the fourth full pass, had 253.5 um of
trunk wire below M6.

## Targets and measured results

Figures come from release 1.2's clean-checkout run at de5a2b8; "sign-off" is its run of
`signoff run signoff/rfs.toml --record` (check lines in `runs/signoff_release_1_2.txt`, figures in
`runs/signoff.csv`), "own" the project's checks in `make own-checks` on the same database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1000 | 1000 | sign-off, goals |
| First-line latency (`bench_hit_latency_cycles`) | at most 15 cycles | 12 | sign-off, goals |
| Bench on RTL, synthesized and final netlists | all pass | 16 of 16 and 24 of 24 items pass | sign-off, bench and gatesim |
| Line and branch coverage | 90% | 100%, 100% | sign-off, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 96.7%, 100% (1 survivor) | sign-off, mutants |
| Cells | about 50,000 estimated, corrected to about 97,000 at `WINDOW_DEPTH` 24 after the first synthesis (ceiling 100,000) | 96,737 synthesized (89,909 without buffers and ties) | sign-off, size |
| Outline | 235.98 x 158.76 um, at most 37,470 um2 | 235.98 x 158.76 um, 37,464 um2 | sign-off, placement and goals |
| Final netlist against the RTL | proved | pass; 4 of 53,668 points rest on random runs | sign-off, rtl |
| Setup, SS, func | met | +10.0 ps (TT +209.5, FF +292.9) | sign-off, slack |
| Hold, func and shift, SS / FF | met | +24.7 / +12.0 ps in both modes | sign-off, slack |
| Slew, capacitance, port buffers | Liberty's | met in both modes at every corner | sign-off, electrical |
| `clk` insertion delay at SS | at most 350 ps (plan's budget 320 ps) | 245.0 to 291.3 ps | own clock report |
| `clk` skew at SS | at most 80 ps (plan's budget 60 ps) | 46.3 ps (sign-off's `clock_skew_ns`: 40.9 ps) | own clock report; sign-off, clocks |
| Clock-pin slew at TT | at most 60 ps (plan's budget 55 ps) | 39.9 ps | sign-off, clocks |
| Port register skew | within 62.5 ps of the mean | 24.5 ps | sign-off, clocks |
| SLVT share | at most 25% of instances | 10.86% (11,645 of 107,180 logic instances) | own SLVT check |
| Utilization and aspect at start | 52%, 1.5:1 | 51.8%, 1.500:1 | own floorplan check |
| Static IR drop | 3% per rail | 1.55% VDD (10.9 mV), 1.42% VSS (9.9 mV), at tag bank 1 | sign-off, ir |
| DRC | no class beyond a stock block's | none in the 77 windows the deck ran; none in two further draws (seeds 4 and 5) | sign-off, drc; `runs/drc_seeds.rst` |
| LVS (metal traced to cell pins) | clean | clean | sign-off, lvs |
| Power grid | connected, fed from the M9 pins | pass | sign-off, grid |
| Rule audit | zero | trunk wire below M6 0.00 um; padding and bands zero | own rule audit |
| Scan shift through 16 chains | every chain | pass, 17,134 scan flops | own scan shift |
| Four-state reset simulation | no control output unknown | pass | own four-state check |
| Power on the workload, TT | reported | 103.3 mW, 75.5 mW of it in the SRAMs (estimate) | sign-off, power |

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
check that applies. CI took 12.9 minutes in a rehearsal of 8b21aeb on this machine's fifteen cores, with the
synthesis buffers removed before global placement (`runs/ci_time.rst`).

Open:
- The ECO route's fix for `DRT-1231`, a pin without access point (`runs/eco_pin_access.rst`), came after
  release 1.2's commit. It was tried on the first ECO round of the sixth pass only, and no full pass has used
  it. Release 1.2's own run met no `DRT-1231`.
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
4.1 ps higher, and wire 1.2% longer. Known limits: SRAM figures that rest on typical-only abstracts, DRC on at most
231 of 384 windows across three draws, three crowded leaves in the tree stage's spacing check, and an abstract that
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
commit message and in runs/.

## Running

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys with
slang, Verilator, Icarus Verilog, and rumur for `make model`.

The test command, which CI runs:

    signoff run signoff/rfs.toml --only lock,design,bench,coverage,mutants

Other targets:

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan and placement, each stage rerun only when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, aspect, macro keep-outs and orientation, pin sides, chains, layers, bands |
| `make model` | the two Murphi models with rumur |
| `make prove` | the splitter row-sum proof and its three runs that must fail, with SymbiYosys (outside CI) |
| `make signoff` | every stage to GDS and views, then `signoff run --record` and the own checks (about three hours on eight threads) |
| `make views` | the hand-off views from the final database, each read back (`runs/views.rst`) |
| `make layout-routed` | the routed layout picture |
| `make own-checks` | scan shift, four-state reset, rule audit, clock report, SLVT share and floorplan check on the final database |
| `make trunk-spacing` | trunk cells of the tree stage: meeting pin windows of one net, touching allowances, trunk pins beside M5 straps (fails on release 1.2's tree and the sixth pass's on three crowded leaves, and on release 1.1's, which is not spaced) |
| `make ci` | everything CI runs |

The build goes to `build/`, which may be a link to a cache folder.
