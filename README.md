# Logbook-RFS

Logbook-RFS is the scaled-reference fetch scheduler of one pipe of an 8K VVC decoder. It takes prediction-unit
descriptors from the syntax parser, computes each unit's reference footprint under reference picture resampling
(2:1 to 1:8), cuts it into pieces of at most sixteen 64-byte lines, looks them up in a 16 KB cache of twelve
SRAM macros, fetches misses over AXI, holds each piece until reconstruction progress covers it, and streams the
lines, realigned, to the interpolator. It is one flat block, `rfs`, on ASAP7 with `clk` at 800 MHz and an APB
clock `pclk` at 100 MHz.

![routed layout](runs/layout_routed.png)

The design is **not signed off**. `make signoff` has run every stage from an empty build folder to GDS and
hand-off views, then the sign-off command and the project's own checks (second full pass, `runs/full_pass2.rst`,
built from commit b9c1cb3). The sign-off command ends in SIGNOFF FAIL: 21 checks pass, and rtl, grid, ir,
drc, slack and electrical fail. Every failing item stands in `signoff/pending` with its figure and cause. The
picture above is the routed layout of the second full pass (`make layout-routed`).

## Targets and measured results

Figures come from the second full pass unless the source says otherwise; "sign-off" is its run of
`signoff run signoff/rfs.toml --record` (check lines in `runs/signoff_full_pass2.txt`, figures in
`runs/signoff.csv`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1000 | 1000 | sign-off, goals |
| First-line latency (`bench_hit_latency_cycles`) | at most 15 cycles | 12 | sign-off, goals |
| Bench on RTL, synthesized and final netlists | all pass | 16 of 16 and 24 of 24 items pass | sign-off, bench and gatesim |
| Line and branch coverage | 90% | 100% (991 lines), 100% (355 branches) | sign-off, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 96.7%, 100% (1 survivor) | sign-off, mutants |
| Cells | about 50,000 | 97,671 synthesized (90,785 without buffers and ties) | sign-off, size |
| Setup, SS, func | met | -4.5 ps on 1 endpoint | sign-off, slack |
| Hold, func, SS / FF | met | met / -2.1 ps on 18 endpoints | sign-off, slack |
| Hold, shift, SS / TT / FF | met | -64.0 / -52.9 / -43.7 ps, scan-in port paths | sign-off, slack |
| Slew | Liberty's | 133 to 224 pins over, scan enable tree, worst 407 ps | sign-off, electrical |
| `clk` insertion delay at SS | at most 350 ps | 153.6 to 197.0 ps | own clock report |
| `clk` skew at SS | at most 80 ps | 43.4 ps (sign-off's `clock_skew_ns` reads the same) | own clock report; sign-off, clocks |
| Clock-pin slew at TT | at most 60 ps | 56.4 ps | sign-off, clocks |
| Port register skew | within 62.5 ps of the mean | 24.5 ps | sign-off, clocks |
| SLVT share | at most 25% of instances | 9.22% (10,533 of 114,273 logic instances) | own SLVT check |
| Utilization and aspect at start | 52%, 1.5:1 | 52.0%, 1.500:1 | own floorplan check |
| Static IR drop | 3% per rail | not computed: the grid is not in one piece | sign-off, ir |
| DRC | no class beyond a stock block's | M6.W.2, 157 markers in the 77 windows run | sign-off, drc |
| LVS (metal traced to cell pins) | clean | clean | sign-off, lvs |
| Final netlist against RTL | proved | 4,257 registers unpaired, none proved different | sign-off, rtl |
| Rule audit | zero | trunk wire below M6: 956 um on 428 `clk` trunk nets, 9.6 um on 3 `pclk` nets; padding and bands: zero | own rule audit |
| Scan shift through 16 chains | every chain | pass, 17,155 scan flops | own scan shift |
| Four-state reset simulation | no control output unknown | pass | own four-state check |
| Power on the workload, TT | reported | 103.5 mW, 75.5 mW of it in the SRAMs (estimate from their Liberty and the specification's per-bank figures) | sign-off, power |

Figures that rest on the fakeram macros, whose views are abstracts with typical timing only, are estimates.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), two
Murphi models of the protocol (`make model`, outside CI), the full RTL of every unit, the self-checking top-level
bench with its Python reference model, constraints for both modes, and every flow stage: synthesis, floorplan,
power grid, scan stitching (16 chains), placement, clock tree with leaf gates and leaf balancing, routing with the
trunk on M6 and M7, a scripted ECO on the routed database, fill, GDS, netlist, SPEF, abstract LEF and Liberty.
Sign-off passes design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros,
routing, lvs, power, corners, parasitics, clocks, sdc, constrained, exceptions and goals.

Open (each in `signoff/pending`, with the diagnosis in `runs/full_pass2.rst`):
- Power grid: where the floorplan removes the M5 to M8 stacked vias from the reserved bands, M6 shapes stay,
  cut off from the grid (grid), so IR drop is not computed (ir); and M6 shapes at the M5 to M8 stacks under the
  M8 straps are taller than M6.W.2 allows (drc). Both are read as the stacks' pads, in the floorplan's grid
  script.
- Timing: one setup endpoint at -4.5 ps in the window, 18 hold endpoints at -2.1 ps from `axi_rdata`, and hold
  in the shift mode from the `scan_in` ports, which the flow never times with a budget (slack). The `scan_in`
  ports also lack input buffers, and the `scan_en` tree to the cloned clock gates misses Liberty's slew limit
  (electrical).
- The final netlist matches the RTL only in part: 748 RTL registers have no partner in the netlist, and 4,257
  registers behind them cannot be paired (rtl). No point was proved different, and the bench passes on both netlists.
- Rule audit: the routed trunk has wire below M6 beyond the pin-access stubs that the audit lists apart (956 um
  on 428 `clk` trunk nets), though its global-route guides lie on M6 and M7 only. The cause is not yet traced.
- The cell count is twice the plan's 50,000, because the line state in flops, the output queue and the window
  entries are larger than the plan estimated. It is reported, not padded or cut.
- One surviving mutant remains: bit 10 of the splitter's first-piece row sum stuck at 0. Since the footprint
  clamps rows to a 13-bit picture height, that sum after its shift is at most 257, so bits 9 and 10 are always
  0 and the mutant changes no port. This rests on that argument; no formal proof was run.
- The four-state reset check lists six data registers that stay unknown beside their reset valid bits; each
  is named in the check with its qualifier.
- The flow reads `clk` latency with both corners loaded in one session, up to 325 ps at SS in the first full pass,
  while the own clock report, one corner a session as sign-off reads it, gives at most 214 ps on the same
  database. The leaf balancing works on the flow's reading. This was seen and not yet explained.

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
| `make signoff` | every stage to GDS and views, then `signoff run --record` and the own checks (about three hours on eight threads) |
| `make own-checks` | scan shift, four-state reset, rule audit, clock report, SLVT share and floorplan check on the final database |
| `make ci` | everything CI runs |

The build goes to `build/`, which may be a link to a cache folder.
