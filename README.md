# Esensa-BTS

Esensa-BTS is the implicit block-tridiagonal flow solver of an engine hardware-in-the-loop
simulator chip. On each backward-Euler step the linearization engine writes three 3x3 Jacobian
blocks and a right-hand side for every cell of a network of pipes and junctions, and the block
returns each cell's 3-element state update. It eliminates each pipe in a forward sweep, solves the
junction system densely, and substitutes back, in IEEE binary32 with one rounding per FMA, bit-exact
to the reference model in `model/`. The block is one flat ASAP7 hard macro, top module `bts`,
timed at 709 ps (1.41 GHz) at SS. Trial synthesis set the size parameter `LANES` to 1: one sweep
lane of 4 pipes and 128 cells, 6 junctions and 7 SRAM macros.

![layout of bts, signal routing over the placed cells](runs/bts_layout.png)

The figures below come from the whole sign-off run of commit fce6f3c (`runs/signoff_third.rst`,
recorded in `runs/signoff.csv`) on the layout that the flow of that commit builds from the RTL of
ed7e075, which a CI run from a clean clone rebuilt with the same figures. The RTL is frozen at
ed7e075 (`runs/rtl_freeze.rst`).

**The block is not signed off.** The last whole run passed 27 of sign-off's checks and failed one,
`rtl`, which stands in `signoff/pending` as a tool limitation (see Status).

| target (specification) | measured | from |
|---|---|---|
| core clock 709 ps at SS, 5% OCV, 21 ps uncertainty | setup slack +3.1 ps (func, SS) | sign-off `slack` |
| hold at every corner | +5.2 ps worst (func, FF) | sign-off `slack` |
| fabric clock 1,000 ps | met within the slack above | sign-off `slack` |
| shift mode at 100 MHz | setup +5.66 ns, hold +5.2 ps | sign-off `slack` |
| benchmark network solved in under 9,000 cycles | 8,964 | sign-off `goals` |
| FMA issue to result at most 6, reciprocal at most 10 | 6 and 10 | RTL |
| about 80,000 placed cells | 83,237 standard cells in the final netlist, taps and fill aside (70,470 synthesized) | own SLVT check |
| SRAM macros (13 planned at 2 lanes) | 7 at `LANES = 1` | `runs/trial_synthesis.rst` |
| SLVT at most 25% of cells | 7.4% | own check |
| outline 1.6:1 at 62% utilization | aspect 1.600, 62.0% placed, 63.7% routed; die 238.086 x 148.770 um, core 233.766 x 144.450 um; standard-cell area 12,247 um2 | floorplan check, sign-off figures |
| pin sides, macro orientation, channels of at least 14 um | pass | floorplan check |
| signals on M1 to M7 | 0 router violations, 0 opens; sign-off `routing`, `drc`, `lvs` pass | routed-database checks |
| scan chains of at most 1,200 flops | 20 chains, longest 759; every chain shifts in simulation | scan shift check |
| worst slack of every FMA and reciprocal stage 0 to 140 ps | 4.0 to 99.2 ps over 24 stages | stage slack check |
| no lane register drives more than 24 loads | at most 24 | fan-out check |
| static IR drop at most 3% | 1.15% VDD, 2.24% VSS | sign-off `ir` |
| coverage of lines and branches at least 90% | 99.2% and 96.7% | sign-off `coverage` |
| mutation bars 85% and 70% | 86.7% (26 of 30) and 95% (19 of 20) | sign-off `mutants` |
| power (no limit) | 100.7 mW on the workload at TT, 46.6 mW of it in the SRAMs | sign-off `power` |

## Status

Closed: the specification (`doc/`), the reference model and its cases, the RTL at `LANES = 1`
(frozen), the self-checking bench (ten runs, all passing in both simulators), constraints for both
modes, and a flow that takes the block from RTL through placement, clock tree, routing, an ECO
round, fill and GDS with no router violation, which `make` rebuilds from committed files. In the
last whole run every sign-off check passed except `rtl`: lock, size, design, structure, bench,
coverage, mutants, gate-level simulation, equivalence, crossings, placement, grid, macros, routing,
DRC, LVS, parasitics, corners, slack, clocks, electrical, SDC, constraint coverage, exceptions,
power, IR drop and goals. The project's own checks all pass (`scripts/README.rst`). CI (`bash
.ci/run`) runs the bench, coverage and mutation checks, the flow to the final layout, the checks of
the routed and ECO databases, equivalence of the final netlist with the RTL, the early sign-off and
the floorplan check. From a clean clone of fce6f3c with an empty HOME it passed in 23 minutes and
reproduced the layout's figures (routed +1.2 ps, after the ECO round +5.2 ps setup and hold).

Open: sign-off's `rtl` check (`signoff/pending`, reason `tool:`). Its random runs at the ports can't
start a solver step, so the registers listed under `[[retimed]]` never move, and without that list
it can't pair 501 registers from arbitrary states. Our own proof stands in: the equivalence
checker proves the final netlist equal to the RTL at every output with registers free
(`make equiv`, in CI), and sign-off's `equiv` and `gatesim` pass.

Open or weak, and written down:

- The junction equation couples only to the outlet cells of incoming pipes (review case R2-3 in
  `doc/design_review.rst`), which the linearization engine must respect.
- Four mutants of the main draw and one control mutant survive every bench run; `tb/README.rst`
  says why no port-level test reaches them.
- The flow times both corners in one session, and so picks another reference register for the port
  budgets than sign-off does. The ECO round keeps 10 ps of setup margin for that
  (`runs/signoff_second.rst`).
- The equivalence checker ends a real difference as "no answer" (exit 2) rather than a
  counterexample; the check fails either way (`tools/equiv/README.rst`).
- The scan shift check covers shift only, not capture, at-speed paths or fault coverage. 32 flops
  are not scanned (crossing synchronizers' first stages, reset synchronizers, two port flops with an
  asynchronous clear).
- Equivalence is proved with `scan_en` and `test_mode` at 0, scan outputs aside, and with no check
  for glitches on clocks and resets (`tools/equiv/README.rst`).
- The SRAM views of the kit are abstract, with a typical corner only, so every figure that rests on
  them (macro timing, power, IR drop) is an estimate.
- The benchmark's solve time leaves 35 cycles of margin.
- The hand-off views (`make views`) were built once from this layout; no check compares them with
  the layout yet.

## Building and testing

Tools: the `signoff` command (the project's sign-off, installed on the build machine), and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with the ASAP7
platform of the OpenROAD flow scripts. `build/` is a link to a scratch disk, made by hand.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (`make ci`): sign-off's lock, design, bench, coverage and mutation checks, the flow to the final layout, the routed-database checks, equivalence, the early sign-off on the placed DEF, and the floorplan check |
| `make place`, `make route`, `make eco`, `make final` | the flow up to a stage; each stage is redone when its inputs' content changes |
| `make layout_checks`, `make equiv` | the routed-database checks and the equivalence of the final netlist with the RTL |
| `make checks` | the project's own checks on the final layout (`scripts/README.rst`) |
| `make views` | hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC |
| `make signoff` | the own checks and the whole sign-off command on the final layout (`SIGNOFF_FLAGS=--record` records its figures) |
| `tb/run.sh` | every bench run in both simulators |
| `python3 model/test_model.py` | the model's own checks |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, units, integration notes, design review |
| `rtl/` | the RTL, one module a file (`files.f` gives the order) |
| `model/` | the bit-exact model, case generator, lane schedule compiler, junction list schedule |
| `tb/`, `tests/` | the top-level bench, unit benches and the cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout scripts and their settings |
| `tools/` | everything that names the tools: make include, synthesis script, hooks, versions |
| `scripts/` | own checks for targets that sign-off doesn't measure |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `runs/` | the run table and records |
