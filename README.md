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

Release 1.0 is commit bbe5f32. Its layout is the one that the flow builds from a clean clone of
1f1aa1c, whose flow inputs bbe5f32 leaves unchanged, from the RTL frozen at 251b291
(`runs/rtl_freeze.rst`). The figures below come from the whole sign-off run on that clean clone
(`runs/signoff_fourth.rst`, recorded in `runs/signoff.csv`), and the release run on bbe5f32
repeated them (`runs/release_1.0.rst`).

**The block is signed off:** `make signoff` ended in `SIGNOFF PASS bts: 27 passed`, with
`signoff/pending` empty.

| target (specification) | measured | from |
|---|---|---|
| core clock 709 ps at SS, 5% OCV, 21 ps uncertainty | setup slack +10.6 ps (func, SS), +71.2 ps (TT), +101.7 ps (FF) | sign-off `slack` |
| hold at every corner | +22.3 ps (SS), +11.3 ps (TT), +4.9 ps (FF), func | sign-off `slack` |
| fabric clock 1,000 ps | met within the slack above | sign-off `slack` |
| shift mode at 100 MHz | setup +5.70 ns (SS), hold as above | sign-off `slack` |
| benchmark network solved in under 9,000 cycles | 8,964 | sign-off `goals` |
| FMA issue to result at most 6, reciprocal at most 10 | 6 and 10 | RTL |
| about 80,000 placed cells | 83,810 standard cells in the final netlist, taps and fill aside (70,416 synthesized) | own SLVT check, sign-off `size` |
| SRAM macros (13 planned at 2 lanes) | 7 at `LANES = 1` | `runs/trial_synthesis.rst` |
| SLVT at most 25% of cells | 8.4% | own check |
| outline 1.6:1 at 62% utilization, die at most 35,500 um2 | aspect 1.599, 61.9% placed, 63.5% routed; die 237.816 x 148.770 um (35,380 um2), core 233.496 x 144.450 um; standard-cell area 12,160 um2 | floorplan check, sign-off `goals` and `placement` |
| pin sides, macro orientation, channels of at least 14 um | pass | floorplan check |
| signals on M1 to M7 | 0 router violations, 0 opens; sign-off `routing`, `drc`, `lvs` pass | sign-off |
| scan chains of at most 1,200 flops | 20 chains, longest 746, 14,780 scan flops; every chain shifts in simulation | scan shift check |
| worst slack of every FMA and reciprocal stage 0 to 140 ps | 12.8 to 74.4 ps over 24 stages | stage slack check |
| no lane register drives more than 24 loads | at most 23 | fan-out check |
| every clone required | 27 clones of 10 registers, each over 24 loads merged | clone check, `runs/clones.rst` |
| static IR drop at most 3% | 1.15% VDD, 1.60% VSS | sign-off `ir` |
| coverage of lines and branches at least 90% | 99.2% and 96.7% | sign-off `coverage` |
| mutation bars 85% and 70% | 90% (27 of 30) and 95% (19 of 20) | sign-off `mutants` |
| final netlist equal to the RTL | proved, 17 of 45,562 points by 64 random runs | sign-off `rtl`, `equiv` |
| power (no limit) | 98.2 mW on the workload at TT | sign-off `power` |

## Status

Closed: the specification (`doc/`), the reference model and its cases, the RTL at `LANES = 1`
(frozen at 251b291), the self-checking bench (ten runs, all passing in both simulators),
constraints for both modes, and a flow that takes the block from RTL through placement, clock
tree, routing, an ECO round, fill and GDS with no router violation, which `make` rebuilds from
committed files. Every sign-off check with something to judge passed in the whole run: size,
design, structure, bench, coverage, mutants, gate-level simulation, equivalence, rtl, crossings,
placement, grid, macros, routing, DRC, LVS, parasitics, corners, slack, clocks, electrical, SDC,
constraint coverage, exceptions, power, IR drop and goals. The project's own checks all pass
(`scripts/README.rst`). The hand-off views (`make views`) are built from the release layout and
each is compared with it (`runs/release_1.0.rst`), and `doc/integration.rst` tells the chip team
how to place the block. CI (`bash .ci/run`) runs the bench, coverage and mutation checks, the flow
to the final layout, the checks of the routed and ECO databases, equivalence of the final netlist
with the RTL, the early sign-off and the floorplan check. From a clean clone of c76d397 with an
empty HOME it passed in 18 minutes and rebuilt the release layout with the same figures (the
flow's own setup slack +11.1 ps after routing and +12.6 ps after the ECO round).

Open or weak, and written down:

- The junction equation couples only to the outlet cells of incoming pipes (review case R2-3 in
  `doc/design_review.rst`), which the linearization engine must respect.
- Three mutants of the main draw and one control mutant survive every bench run; `tb/README.rst`
  says why no port-level test reaches them.
- Hold at FF is +4.9 ps, on `asm_out_ready` into the link's skid register, which the chip's clock
  balance must keep (`doc/integration.rst`).
- The flow times both corners in one session, and so picks another reference register for the port
  budgets than sign-off does. The repair after the tree and the ECO round keep 10 ps of setup
  margin for that.
- The clones left stand on their load counts alone: with them merged, the placement buffers their
  nets and their worst paths keep 51.7 ps or more (`runs/clones.rst`).
- The equivalence checker ends a real difference as "no answer" (exit 2) rather than a
  counterexample; the check fails either way (`tools/equiv/README.rst`).
- The scan shift check covers shift only, not capture, at-speed paths or fault coverage. 32 flops
  are not scanned (crossing synchronizers' first stages, reset synchronizers, two port flops with an
  asynchronous clear).
- Equivalence is proved with `scan_en` and `test_mode` at 0, scan outputs aside, and with no check
  for glitches on clocks and resets (`tools/equiv/README.rst`).
- The SRAM views of the kit are abstract, with a typical corner only, so every figure that rests on
  them (macro timing, power, IR drop) is an estimate.
- The Liberty views differ from the layout's own timing by up to 3.6 ps (optimistic) and 6.4 ps
  (pessimistic) at SS, they time the `func` mode only, so `scan_en` and `test_mode` have no arcs,
  and their clock-to-output arcs carry no derate (`runs/release_1.0.rst`).
- The benchmark's solve time leaves 35 cycles of margin.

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
| `make views` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), each compared with the final layout; `make views_test` shows each comparison failing on a damaged view |
| `make clock_report` | clock insertion delay, skew and port-register arrival at each corner |
| `make clone_list` | the clone list's figures, from the placement and a placement with the clones merged |
| `make signoff` | the own checks and the whole sign-off command on the final layout (`SIGNOFF_FLAGS=--record` records its figures) |
| `signoff run signoff/bts.toml --release` | the release bars, after `make signoff` with `signoff/pending` empty |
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
