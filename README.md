# Logbook-RFS

Logbook-RFS is the scaled-reference fetch scheduler of one pipe of an 8K VVC decoder. It takes prediction-unit
descriptors from the syntax parser, computes each unit's reference footprint under reference picture resampling
(2:1 to 1:8), cuts it into pieces of at most sixteen 64-byte lines, looks them up in a 16 KB cache of twelve
SRAM macros, fetches misses over AXI, holds each piece until reconstruction progress covers it, and streams the
lines, realigned, to the interpolator. It is one flat block, `rfs`, on ASAP7 with `clk` at 800 MHz and an APB
clock `pclk` at 100 MHz.

![placed layout](runs/layout_placed.png)

The design is **not signed off**. The flow is proven through placement from a clean checkout; the clock tree,
routing, GDS and hand-off view stages are written and being brought up, and no full sign-off run exists yet.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1000 | 1000 | bench run `test=workload`, commit 0ad3e91 |
| First-line latency (`bench_hit_latency_cycles`) | at most 15 cycles | 12 | bench run `test=workload`, commit 0ad3e91 |
| Bench runs | all pass | 12 of 12 pass | `.ci/run` on a clean clone, commit 0ad3e91 |
| Line and branch coverage | 90% | 100% and 100% | `signoff run --only coverage,mutants`, commit 59d396e |
| Mutants caught | 85% of 30, 70% of 20 | 96.7%, 100% (1 survivor) | `.ci/run` on a clean clone, commit 0ad3e91 |
| Cells | about 50,000 | 105,419 at 32 entries (first synthesis), 96,896 at the chosen 24 | runs/synthesis_cells.rst, runs/synthesis_cells_depth24.rst |
| Placed setup slack, SS, func | no worse than -62 ps | +12.4 ps after legalization, +9.4 ps after repair | run place-4, `.ci/run` on a clean clone of 0ad3e91 |
| SLVT share | at most 25% | 16.8% of cells at synthesis (24 entries) | runs/synthesis_cells_depth24.rst |
| Utilization and aspect at start | 52%, 1.5:1 | 52.0%, 1.500:1 | run place-3, `make check-floorplan` |
| Four-state reset simulation | no control output unknown | pass, 0 of 32 cycles unknown | `make -f scripts/checks.mk reset-xcheck`, commit fed2226 |
| Scan shift through 16 chains | every chain | pass, 19,317 flops | `make -f scripts/checks.mk scan-shift` on run place-2 |
| Setup and hold, both modes, SS and FF | met | not run on a routed design | open |
| clk insertion and skew | 350 ps, 80 ps | 210.9 to 325.6 ps, skew 114.7 ps at SS (first tree, estimated wires) | runs/clock_tree.rst |
| Static IR drop | 3% | not run | open |
| DRC, LVS, rule audit | clean, zero | not run | open |

Figures that rest on the fakeram macros, whose views are abstracts with typical timing only, are estimates.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), two
Murphi models of the protocol (`make model`, outside CI), the full RTL of every unit, the self-checking top-level
bench with its Python reference model, constraints for both modes, synthesis, floorplan, power grid, scan
stitching (16 chains) and placement, and the floorplan and scan check.

Open:
- The cell count is twice the plan's 50,000, because the line state in flops, the output queue and the window
  entries are larger than the plan estimated. It is reported, not padded or cut.
- The clock trunk restricted to M6 and M7 routes with no wire below M6, but one M7 segment falls inside a
  reserved band (runs/trunk_layers.rst).
- Clock tree, routing, ECO, GDS, hand-off views and the full sign-off run. The first clock tree misses the
  80 ps skew target (114.7 ps at SS), hold after the tree is not met, and detailed routing had not finished.
- One surviving mutant remains: bit 10 of the splitter's first-piece row sum stuck at 0. Since the footprint
  clamps rows to a 13-bit picture height, that sum after its shift is at most 257, so bits 9 and 10 are always
  0 and the mutant changes no port. This rests on that argument; no formal proof was run.
- The four-state reset check lists six data registers that stay unknown beside their reset valid bits; each
  is named in the check with its qualifier.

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
| `make ci` | everything CI runs |

The build goes to `build/`, which may be a link to a cache folder.
