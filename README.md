# Logbook-RFS

Logbook-RFS is the scaled-reference fetch scheduler of one pipe of an 8K VVC decoder. It takes prediction-unit
descriptors from the syntax parser, computes each unit's reference footprint under reference picture resampling
(2:1 to 1:8), cuts it into pieces of at most sixteen 64-byte lines, looks them up in a 16 KB cache of twelve
SRAM macros, fetches misses over AXI, holds each piece until reconstruction progress covers it, and streams the
lines, realigned, to the interpolator. It is one flat block, `rfs`, on ASAP7 with `clk` at 800 MHz and an APB
clock `pclk` at 100 MHz.

![routed layout](runs/layout_routed.png)

The RTL on main (freeze e74517a, whose netlist is ea44fb0's byte for byte) is revision B with three defects of
release 2.0's RTL mended (`runs/release_2_1.rst`). A fetch held in the window's scheduler for a piece that a slot
restart released could fill another unit's line with the wrong samples. A read beat driven before its AR
handshake was taken as data. Each missed line cost two bank read cycles, and each piece that shared an in-flight
line cost one more request. Each defect has a bench test that fails on release 2.0's RTL and passes on main's.
Release 2.1 is the layout of this RTL, a new run of the whole flow from synthesis. Ports, pins, pin order,
outline, clocks, modes, constraints and every target stay as in release 2.0.

**Release 2.1 is laid out and checked, but not signed off: sign-off ends OPEN on one goal.** Its build is a
clean clone of main, begun at 91666f9 and brought forward to 61b0df9, where every layout stage printed `inputs
unchanged`. There `make signoff` ran `signoff run signoff/rfs.toml --record`, which passed every check but the
goals, open on the sustained miss rate alone, and every own check and the plan's clock budgets passed
(`runs/signoff_release_2_1.txt`). A run without `--record` at 600b05a, which adds that run's record and
documents, ended the same way with its record check passing (29 passed).

One target of the specification is not met: the sustained miss rate, one four-line piece every four cycles
(`bench_miss_pieces_per_kcycle`, at least 250). The design gives 200 pieces per 1000 cycles on both miss
streams at 8, 48 and 96 cycles of latency (release 2.0: 125). A piece with one new line needs four line reads
and one fill write, five cycles of the single-ported data banks. Three attempts with a fill buffer beside the
banks missed the target and went over the 100,000-cell ceiling (best fair figures 235, 232 and 214; release 2.1
record, Attempts at one piece every four cycles), so the RTL stays as it was. The goal is listed in
`signoff/pending` with its figure and cause. The bench's workload run holds both streams to the design's one
piece every five cycles, so that it fails if the rate drops.

The pictures are release 2.1's routed layout (above) and its placed layout with the spare groups
marked in red (`runs/layout_placed.png`). The supply grid at the tag cluster is in `runs/grid_tag_cluster.svg`.

## Targets and measured results

### Release 2.1

"Sign-off" is `signoff run signoff/rfs.toml --record` in `make signoff` at 61b0df9 on release 2.1's build (check
lines in `runs/signoff_release_2_1.txt`, figures in `runs/signoff.csv`), and "own" is `make own-checks` and
`make clock-budgets` in the same `make signoff`.

| Target | Specification | Release 2.1 | Source |
|---|---|---|---|
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1000 | 1000 | sign-off, goals |
| Sustained miss rate (`bench_miss_pieces_per_kcycle`) | at least 250 | 200 on both streams at 8, 48 and 96 cycles; not met | sign-off, goals (open, `signoff/pending`) |
| First-line latency (`bench_hit_latency_cycles`) | at most 15 cycles | 13 (12 printed, counting from the cycle after the accept edge) | sign-off, goals |
| Bench on RTL, synthesized and final netlists | all pass | 16 of 16 and 24 of 24 | sign-off, bench and gatesim |
| Line and branch coverage | 90% | 100%, 100% | sign-off, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 86.7% (26 of 30), 100% (20 of 20) | sign-off, mutants |
| Cells (ceiling 100,000 synthesized) | about 97,000 | 97,717 | sign-off, size |
| Outline, pins, pin order | release 1.4's | unchanged, 37,464 um2 | sign-off, placement, frozen |
| Final netlist against the RTL | proved | 4 of 54,901 points on random runs | sign-off, rtl |
| Setup, SS, func | met | +9.1 ps (TT +201.7, FF +269.4) | sign-off, slack |
| Hold, func and shift, SS / FF | met; FF at the base's 12 ps margin | +27.9 / +12.0 ps | sign-off, slack |
| `clk` insertion delay and skew at SS | at most 350 and 80 ps (plan's budgets 320 and 60) | 291.8 ps, 46.9 ps (sign-off skew 41.4) | own clock report and clock budgets |
| Clock-pin slew at TT | at most 60 ps (plan's budget 55 ps) | 41.0 ps | sign-off, clocks; own clock budgets |
| SLVT share | at most 25% of instances | 10.00% | own SLVT check |
| Static IR drop | 3% per rail | 1.55% (10.9 mV) | sign-off, ir |
| Power on the workload, TT | reported | 103.7 mW (75.6 in SRAMs, estimate) | sign-off, power |
| DRC, LVS | stock classes only; clean | pass (the default draw); clean | sign-off, drc and lvs |
| Rule audit | zero | 0 um of trunk below M6 | own rule audit |
| Scan shift through 16 chains | every chain | pass, 17,687 scan flops (184 spare), chains of up to 1,174 | own scan shift |
| Four-state reset simulation | no control output unknown | pass | own four-state check |
| Spare groups | placed, supplied, tied, open; reach 15 and 21.5 um | 184 spare flops free; reach 14.33 and 21.10 um | own spare check |

### Release 2.0

"Sign-off" is `signoff run signoff/rfs.toml --record` in release 2.0's `make signoff` (check lines in
`runs/signoff_release_2_0.txt`, figures in `runs/signoff.csv` as committed at bedca59), and "own" is the project's
checks (`make own-checks`, `make clock-budgets`) in the same run, on the same database. Release 1.4's column is
its ECO 1 database (release 1.3's design), which revision B replaces.

| Target | Specification | Release 2.0 | Release 1.4, ECO 1 | Source |
|---|---|---|---|---|
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1000 | 1000 | 1000 | sign-off, goals |
| Sustained miss rate (`bench_miss_pieces_per_kcycle`), four-line pieces with one new line each, 96 cycles of latency | at least 250 | 125; main's RTL 200 (`signoff run --only design,bench,coverage` on ea44fb0), not met | not measured | bench, workload run; open in `signoff/pending` |
| First-line latency (`bench_hit_latency_cycles`) | at most 15 cycles | 13 (the bench prints 12, counting from the cycle after the accept edge) | 13 (12 printed) | sign-off, goals |
| Bench on RTL, synthesized and final netlists | all pass | 16 of 16 and 24 of 24 | 16 of 16 and 24 of 24 | sign-off, bench and gatesim |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 96.7%, 100% (1 survivor) | 96.7%, 100% (the same survivor) | sign-off, mutants |
| Counter proofs (count, write, wrap, reset, lag) | proved | 6 tasks proved, 11 mutants fail | not proved (bench only) | `make prove` |
| Cells (ceiling 100,000 synthesized) | about 97,000 at `WINDOW_DEPTH` 24 | 96,290 synthesized; 97,578 with the 1,288 spare cells | 96,290 synthesized | sign-off, size |
| Outline, pins, pin order | 235.98 x 158.76 um, at most 37,470 um2; release 1.4's | 37,464 um2; unchanged | 37,464 um2 | sign-off, placement, frozen |
| Final netlist against the RTL | proved | 4 of 53,990 points on random runs | 4 of 53,866 points on random runs | sign-off, rtl |
| Setup, SS, func | met | +13.3 ps (TT +205.9, FF +271.8) | +10.9 ps (TT +208.7, FF +289.6) | sign-off, slack |
| Hold, func and shift, SS / FF | met; FF at the base's 12 ps margin | +17.7 / +10.7 ps (counters +15.3 at FF) | +17.4 / +5.7 ps | sign-off, slack |
| Slew, capacitance, port buffers | Liberty's | met | met | sign-off, electrical |
| `clk` insertion delay at SS | at most 350 ps (plan's budget 320 ps) | 245.6 to 291.5 ps | 245.0 to 292.2 ps | own clock report and clock budgets |
| `clk` skew at SS | at most 80 ps (plan's budget 60 ps) | 45.9 ps (sign-off 41.5) | 47.2 ps (sign-off 41.8) | own clock report; sign-off, clocks |
| Clock-pin slew at TT | at most 60 ps (plan's budget 55 ps) | 39.5 ps | 49.0 ps | sign-off, clocks; own clock budgets |
| Port register skew | within 62.5 ps of the mean | 19.6 ps | 25.1 ps | sign-off, clocks |
| SLVT share | at most 25% of instances | 10.41% | 10.83% | own SLVT check |
| Static IR drop | 3% per rail | 1.55% VDD, 1.42% VSS | 1.55% VDD, 1.42% VSS | sign-off, ir |
| DRC | no class beyond a stock block's | none beyond stock classes in eighteen draws (default and seeds 12 to 24, 27, 28, 33, 34); 329 of 384 windows read, every one of the 268 without an SRAM (`runs/drc_seeds.rst`) | none in twenty draws, every window without an SRAM read | sign-off, drc |
| LVS (metal traced to cell pins) | clean | clean | clean | sign-off, lvs |
| Rule audit | zero | 0.00 um below M6 | 0.00 um below M6 | own rule audit |
| Scan shift through 16 chains | every chain | pass, 17,384 scan flops (184 spare), chains of up to 1,154 | pass, 17,200, up to 1,147 | own scan shift |
| Four-state reset simulation | no control output unknown | pass | pass | own four-state check |
| Spare groups | every spare placed, supplied, tied and open; reach 15 um outside the channels, half a channel's length inside | 92 groups, 1,288 cells, all in place; reach 14.29 and 21.09 um (bounds 15.00 and 21.50) | no spares | own spare check |
| Power on the workload, TT | reported | 103.5 mW (75.5 in SRAMs, estimate; spare flops' clock pins included) | 103.3 mW | sign-off, power |

Figures that rest on the fakeram macros, whose views are abstracts with typical timing only, are estimates.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the integration notes (`doc/integration.rst`,
with the spare map `doc/spare_map.rst`), the review table (`doc/design_review.rst`, rows 22 to 26 for revision B, 27 to 30 for release 2.1),
two Murphi models of the protocol (`make model`, outside CI), the full RTL of every unit with ECO 1's stall
counters merged and release 2.0's three defects mended (RTL freeze e74517a), the self-checking top-level bench
with its Python reference model and a test for each mended defect, the
SymbiYosys proofs of the splitter's row sum and of both stall counters (`make prove`, outside CI), constraints for
both modes and the flow's own set (`flow/rfs_flow.sdc`), and every flow stage: synthesis that keeps the RTL's
register names, floorplan on the fixed outline, power grid, spare cells (92 groups created after global
placement, before scan stitching, repair and legalization), scan stitching (16 chains, restitched by leaf after
the tree), placement, clock tree with leaf gates, leaf balancing and a `scan_en` tree built by clusters, routing
with the trunk on M6 and M7 and routed alone in detail, four scripted ECO rounds on the routed database, fill,
GDS, and the hand-off views with their read-back (`make views`). Every tool call of the flow runs with
`OMP_DYNAMIC=false`, and a trial with `OMP_DYNAMIC=true` in make's environment ran the route stage through on a loaded machine and wrote release 2.0's route database byte for byte (`runs/rebuild.rst`). Release 1.4's ports, pins, pin order and outline are held by sign-off's `frozen` comparison
against a generated DEF of its interface. Every build writes a record of its machine and a digest beside each
saved stage database. CI runs the function checks beside the flow to placement with the spare stage. Release 2.0 is signed off (`--record` and `--release`, SIGNOFF PASS at rfs) with
every own check passing. Release 2.1 passes every own check and every sign-off check but one goal, the
sustained miss rate listed in `signoff/pending`, so its sign-off ends OPEN (below). The counter proofs pass (`make prove`, 22 sby calls in
34 s). A CI rehearsal of 61b0df9 with an empty HOME ended 4 passed in 1,040 s (17.3 minutes), the test target's
lock, design, bench, coverage and mutants passing, beside the last own checks of release 2.1's sign-off; the
last rehearsal on an otherwise idle machine, of 9915f43, took 586 s (`runs/ci_time.rst`).

Open:
- The sustained miss rate is not met: 200 pieces per 1000 cycles against the specification's 250, with its
  cause and three attempts in `signoff/pending`, the plan (Throughput, Window depth) and
  `runs/release_2_1.rst`. Release 2.1's sign-off therefore ends OPEN, and no `--release` run was made, since it
  cannot pass while anything is pending.
- Mutants on main's RTL (release 2.1's sign-off): 26 of 30, the bar, and 20 of 20. Three of the four survivors
  lie in the request-mark logic, where a mutant changes only how many requests the scheduler spends or the
  order of a piece's reads, which no bench run observes at the ports; the fourth is the splitter survivor below.
- Release 2.0: hold at FF is +10.7 ps in sign-off, 1.3 ps short of the base's repair margin of 12 ps. The 15 functional
  endpoints under 12 ps are input-port paths (`axi_rdata` into `u_miss_engine/beat_data`, `pu_data` into
  `u_footprint/corner_top`), and the shift mode adds scan hops in the APB bridge; the counters read +15.3 ps.
  The flow's repair works to 12 ps on its own extraction, which reads the port reference register's clock,
  behind a leaf clock gate, 1.5 ps later than sign-off does. One attempt, a fifth ECO round repairing hold to
  14 ps (`flow/scripts/eco_hold.tcl`, not in the flow; it runs on release 2.0's build of abb7d02), brought sign-off's hold at FF to +12.9 ps in a trial on
  release 2.0's fourth-round database, setup unchanged, read by the slack check alone (`runs/revision_b.rst`).
- DRC draws on release 2.0 have read 329 of the die's 384 windows, every one of the 268 without an SRAM among
  them, in eighteen draws that all passed with stock classes only. The 55 unread windows lie under SRAMs (6 in
  part, 49 by more than half), which the draws seldom take (`runs/drc_seeds.rst`).
- The spare check's bound inside the bank channels is half the channel's length taken from the centre of the
  channel's end, hypot(21, 4.5) = 21.5 um, since a register at the channel's middle stands half a channel's
  length from any group at its mouth; the worst channel register reads 21.09 um.
- Main's build on this machine departs from release 1.2's and 1.3's earlier release builds from the base's
  detailed route on, and why is not known (`runs/rebuild.rst`). The machine record written at the start of
  revision B's work equals release 1.4's, so no later-machine rebuild arose.
- The ECO route's fix for `DRT-1231`, a pin without access point (`runs/eco_pin_access.rst`), is under
  `ECO_EDGE_NETS`, which the flow leaves off. No `DRT-1231` came up in release 2.0's ECO rounds. In release 2.1's
  first round it stopped the first route session on an SE pin in `u_footprint`, and the second session
  destroyed the wires of 155 nets within 2 um of the pin and routed again.
- `make trunk-spacing` fails on the tree stage on crowded leaves whose pin windows meet; the trunk pass and its
  repairs leave no wire below M6, so the check stays outside the own checks.
- The sign-off run's bank powers are each bank's Liberty power on the workload plus the limit's 5 and 2 mW, so the
  grid is judged at more than the requirement's assumption. A lower load can only lower the drop.
- The cell count is twice the plan's 50,000, because the line state in flops, the output queue and the window
  entries are larger than the plan estimated. It is reported, not padded or cut.
- One surviving mutant, in release 2.0's and release 2.1's sign-off runs, is bit 10 of the splitter's first-piece row sum stuck at 0. A
  SymbiYosys proof (`make prove`, `runs/splitter_proof.rst`) shows that under the footprint unit's clamp bits 9
  and 10 of that sum are never set while a footprint is valid, so the mutant changes no port then. The bench does
  not kill it, so sign-off still counts it as a survivor.
- The four-state reset check lists six data registers that stay unknown beside their reset valid bits; each is
  named in the check with its qualifier.
- Four points of the rtl check (the top bit of each chroma clamp of the footprint unit) rest on the check's random
  runs, not on a proof (`runs/equivalence.rst`).
- The counter proofs start the wrap cover from a free register state, since from reset the wrap takes 2^32 stall
  cycles; the read path of the counters' addresses and the two events' wiring in `rfs.sv` are left to the bench.

## Release 2.1

Release 2.1 is the layout of main's RTL (freeze e74517a; ea44fb0's netlist), from a clean clone begun at
91666f9 with an empty build folder and brought forward to 61b0df9 (`runs/release_2_1.rst`). The flow changed in
one place: trunk spacing keeps two sites from fixed cells, as it does from other trunk cells, since its first
tree stage stopped on a leaf gate placed one site from a spare flop. Four scripted ECO rounds followed the
route. `make signoff` at 61b0df9 printed `inputs unchanged` for every layout stage, and its sign-off ended
SIGNOFF OPEN rfs: 28 passed, open: goals, on the sustained miss rate alone. Every own check passed, with the
plan's clock budgets. The record is `runs/signoff.csv`, and the machine record and stage digests are
`runs/machine_release_2_1.txt` and `runs/digests_release_2_1.txt`. The views are built by `make views` and are
not committed.

## Release 2.0

Release 2.0 is revision B on the machine of release 1.4's build (`runs/revision_b.rst`). ECO 1's patches became
`rtl/` and `tb/` at 326b73d (equal to ECO 1's patched copy), `eco/eco1` and its configuration left main, and the
placement stage creates 92 spare groups (82 on a 19.3 um grid, 10 at the ends of the five bank channels: 184 scan
flops, 920 gates and 184 tie cells) after global placement and before scan stitching. The build is a clean clone
of abb7d02 with an empty build folder, `make signoff SIGNOFF_JOBS=7` run once with nothing changed while it ran:
every stage, then SIGNOFF PASS rfs (29 passed, `frozen` passing), the own checks and the clock budgets. The
record is bedca59, and the `--release` run at that commit on the same build ended in SIGNOFF PASS rfs: 30 passed. Against release
1.4's ECO database, setup at SS is +13.3 ps (+10.9), hold at SS +17.7 ps (+17.4) and at FF +10.7 ps (+5.7, the
base +12.0), TT clock-pin slew 39.5 ps (49.0), SS insertion up to 291.5 ps (292.2) and skew 45.9 ps (47.2), and
power 103.5 mW (103.3). Chains are 1,153 and 1,154 flops, and the spare map is `doc/spare_map.rst`. Known
limits: hold at FF short of the 12 ps margin, DRC on 329 of 384 windows (all 268 without an SRAM) across eighteen draws, and the SRAM figures that rest on typical-only
abstracts. The views are built by `make views` and are not committed.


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
earlier release build. The views are built by `make eco1` at 03b604d and are not committed. Main no longer builds
release 1.4: it is built from a clean clone of its release commit (see Running).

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

The RTL is frozen at commit e74517a. It is ea44fb0, which merged the mend of release 2.0's three RTL defects
(the review table's rows 27 to 29, `runs/release_2_1.rst`; each defect has a bench test that failed on the RTL
before it, 7e6b0c9), with one tag store statement rewritten so that Icarus compiles it for the four-state reset
check; synthesis writes the same netlist. From freeze on, an RTL change needs a reason from a report,
a review row or a failing test, written in its commit message and in runs/. The earlier freezes were 326b73d
(revision B, release 2.0) and fed2226 (release 1.2's RTL).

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
