# Esensa-BTS

Esensa-BTS is the implicit block-tridiagonal flow solver of an engine hardware-in-the-loop
simulator chip. On each backward-Euler step the linearization engine writes three 3x3 Jacobian
blocks and a right-hand side for every cell of a network of pipes and junctions, and the block
returns each cell's 3-element state update. It eliminates each pipe in a forward sweep, solves the
junction system densely, and substitutes back, in IEEE binary32 with one rounding per FMA, bit-exact
to the reference model in `model/`. STEP_DONE reports where the step met its first bad pivot. The
block is one flat ASAP7 hard macro, top module `bts`, timed at 709 ps (1.41 GHz) at SS. Trial
synthesis set the size parameter `LANES` to 1: one sweep lane of 4 pipes and 128 cells, 6
junctions and 7 SRAM macros. Its base layers carry 1,440 spare cells for changes in metal only.

![placement of bts release 1.3, spare cell groups in orange](runs/bts_layout_1.3.png)

Release 1.3 is commit 54ec7b1. It is laid out again from RTL: the first-bad-pivot field of
release 1.2 is part of the RTL, model and bench, a lane without pipes now clears its flags at each
step (review row E-8), the FMA's trailing-zero count is a tree, three clone registers that no path
needs are gone, and 90 groups of spare cells stand where the registers are (`doc/plan.rst`,
Floorplan, Spare cells). The picture is the placement of 1.3 with the spares in orange
(`runs/bts_layout_1.3_final.png` is the routed layout). Releases 1.0 (bbe5f32), 1.1 (fdf9e1e) and
1.2 (cf1250d) stay buildable at their commits (`doc/eco.rst`, History); the repository carries no
tags.

**Release 1.4 is in progress and not released; 1.3 stays the released design.** 1.4 adds STALLED
to STEP_DONE beat 0 [37] (`doc/interface.rst`, Back-pressure flag) as a metal-only ECO on the 1.3
layout: 18 spare cells, 3 of them flops, and 47 nets rewired in M1 to M4, with every base layer,
M5 to M7 and V4 to V6 unchanged (`make stall_eco`, `doc/eco.rst`, `runs/eco_stall.rst`). The
frozen 1.3 RTL, bench and model stay as they are, and the change lives in `eco/*.patch`. The
picture below shows the changed nets over the 1.3 cells. What stands for 1.4 is listed under
Status; its release run on a clean clone has not been made.

![changed nets of the 1.4 ECO over the 1.3 layout](runs/bts_eco_1.4_changed.png)

**The block is signed off:** on a clean clone of 3cbaaf2 with an empty build folder, `make signoff
SIGNOFF_FLAGS="--record -j 6"` ended in `SIGNOFF PASS bts: 28 passed` with the project's own checks
passing and `runs/signoff.csv` unchanged, and rebuilt the final DEF, netlist and SPEF byte for byte
as the main build. The commits from there to 54ec7b1 change only the views check, the power
breakdown script and documents, so the clone moved to 54ec7b1 without rebuilding a stage, and
`signoff run signoff/bts.toml --release -j 6` passed there with `signoff/pending` empty
(`runs/release_1.3.rst`). The figures below come from that release run.

| target (specification) | release 1.3 | release 1.2 (ECO) | release 1.1 | release 1.0 | from |
|---|---|---|---|---|---|
| core clock 709 ps at SS, 5% OCV, 21 ps uncertainty (flow aim +10 ps) | setup +11.5 ps (SS), +70.5 (TT), +101.3 (FF) | +8.6, +79.3, +109.6 | +8.6, +79.7, +109.0 | +10.6, +71.2, +101.7 | sign-off `slack` |
| hold at every corner | +11.9 ps (SS), +9.9 (TT), +6.0 (FF) | +7.1, +4.4, +4.0 | +7.1, +5.3, +4.0 | +22.3, +11.3, +4.9 | sign-off `slack` |
| shift mode at 100 MHz | setup +5.67 ns (SS), hold as above | +5.71 ns | +5.71 ns | +5.70 ns | sign-off `slack` |
| benchmark network in under 9,000 cycles, bit-exact | 8,964 | 8,964 | 8,964 | 8,964 | sign-off `bench`, `goals` |
| FMA issue to result at most 6, reciprocal at most 10 | 6 and 10 | 6 and 10 | 6 and 10 | 6 and 10 | RTL |
| about 80,000 placed cells | 79,222 (62,994 synthesized), spares included | 76,077 | 75,473 | 83,810 | sign-off `size`, own SLVT check |
| SRAM macros (13 planned at 2 lanes) | 7 at `LANES = 1` | 7 | 7 | 7 | `runs/trial_synthesis.rst` |
| SLVT at most 25% of cells | 8.9% | 10.7% | 10.3% | 8.4% | own check |
| die at most 35,500 um2 at 1.6:1, 62 +/- 2% utilization | 236.250 x 147.690 um (34,892 um2), aspect 1.600; 61.6% placed, 63.9% routed, spares counted | 34,280 um2; 64.0% routed | 34,280 um2; 62.3% and 63.8% | 35,380 um2; 61.9% and 63.5% | floorplan check, sign-off `placement` |
| pin sides, macro orientation, channels of at least 14 um | pass | pass | pass | pass | floorplan check |
| signals on M1 to M7 | 0 router violations; `routing`, `drc`, `lvs` pass | same | same | same | sign-off |
| scan chains of at most 1,200 flops, every chain shifting | 20 chains, longest 746, 14,777 scan flops (90 spare flops apart) | 20, 766, 14,849 | 20, 746, 14,790 | 20, 746, 14,780 | scan shift check |
| worst slack of every FMA and reciprocal stage 0 to 140 ps | 13.0 to 91.8 ps over 24 stages | 5.2 to 106.1 | 5.2 to 106.1 | 12.8 to 74.4 | stage slack check |
| no lane register drives more than 24 loads | at most 20 | at most 21 | at most 21 | at most 23 | fan-out check |
| every clone required, list matching the netlist | 24 clones of 9 registers | 27 of 10 | 27 of 10 | 27 of 10 | clone check, `doc/clones.csv` |
| static IR drop at most 3% per rail | 0.91% VDD, 1.24% VSS | 0.91%, 1.20% | 0.91%, 1.20% | 1.15%, 1.60% | sign-off `ir` |
| coverage of lines and branches at least 90% | 99.2% and 96.7% | same | same | same | sign-off `coverage` |
| mutation bars 85% and 70% | 86.7% (26 of 30) and 95% (19 of 20) | same | same | 90%, 95% | sign-off `mutants` |
| final netlist equal to the RTL | proved | proved (ECO netlist) | proved | proved | sign-off `rtl`, `equiv`; `make equiv` |
| workload power at TT at most 75 mW (goal from 1.1) | 64.7 mW | 63.5 mW | 63.3 mW | 98.2 mW | sign-off `power`, `goals` |
| spare cells (release 1.3) | 1,440 in 90 groups, 149.6 um2; every register within 20.3 um of a spare of each type (limit 22) | none | none | none | floorplan check, `doc/spares.csv` |

## Status

Closed: the specification (`doc/`), the reference model and its cases, the RTL at `LANES = 1`
with the first-bad-pivot field, the self-checking bench (twelve runs, all passing in both
simulators, as locked), constraints for both modes, and a flow that takes the block from RTL
through placement with spares, clock tree, routing, an ECO round, fill and GDS with no router
violation, which `make` rebuilds from committed files. Every sign-off check with something to
judge passed in the release run. The project's own checks all pass (`scripts/README.rst`), and so
do the unit benches of the lane, the junction unit and the control units, and the two-lane bench
(`tools/unit/run_lanes2.sh`). The hand-off views (`make views`) are built from the release layout
and compared with it, the spare list is in `doc/spares.csv` and in the views, the clock report
includes the SRAM gates, and `doc/integration.rst` tells the chip team how to place the block and
how a metal-only change would use the spares. CI (`bash .ci/run`) runs the bench, coverage and
mutation checks, the flow to the final layout, the checks of the routed and ECO databases,
equivalence of the final netlist with the RTL, the early sign-off on the DEF after the clock tree,
the floorplan check with the spares and its test on damaged copies, and the two-lane bench. From a
clean clone of 3cbaaf2 with an empty HOME it passed in 10 minutes (583 s), beside the release
clone's `make signoff`.

Closed in 1.3:

- The 1.2 function is in the RTL, model and bench as ordinary commits. The locked bench and cases
  are unchanged, and the model writes exactly the locked cases.
- E-8: a lane without pipes takes the forward start's clock edge and clears its flags. The
  two-lane bench fails on the RTL before the fix and passes after. The control unit bench checks
  the choice of the first bad pivot over two lanes (E-5).
- Setup at SS is +11.5 ps, above the flow's 10 ps aim: the trailing-zero tree took the FMA off the
  worst path, and the link's inputs are repaired for hold without delay cells
  (`runs/layout_1.3.rst`).
- Utilization is back within 62 +/- 2% (63.9% routed, spares counted).
- The views check compares the shift views with a reference that keeps the register inputs at
  their shift values: the first flop of chain 14 has D tied low, so its SI check is the
  conditional one, 7.1 ps shorter at SS, which the views already used. `make views` passes 20 of
  20 and `make views_test` 19 of 19 on the release layout.
- Spare cells to a written plan (mix from the 1.2 change, count, spread, handling), held by the
  floorplan check, which fails on a DEF with a group removed (`tests/floorplan/run.sh`). The plan
  was reviewed, and rows S-1 to S-9 of `doc/design_review.rst` give what that changed.
- The clone list matches the new netlist, and the three `x_regs` clones that no rule needed are
  gone.

Release 1.4 (metal-only ECO, not released):

- Done: the interface text, the model, bench and RTL patches (the patched bench passes its 12 runs
  on the patched RTL and fails on the 1.3 RTL; 8 of 8 planted faults in the new logic are caught),
  the metal-only scripts (`eco/spare_map.py`, `eco/metal_*.py`, `eco/metal_*.tcl`), the ECO
  database with its layer check (M5, V4 and up byte-identical to 1.3), the sign-off configuration
  `signoff/bts_stall.toml` with its `[frozen]` table and zero-cell goals, the spare list
  `doc/spares_1.4.csv` marking the 18 used spares, and the used spare flops in the scan chains.
- Flow timing of the ECO database: setup +10.6 ps at SS, as 1.3, hold +5.3 ps at FF; the ECO's own
  paths +81.2 ps at SS. A first tap on the `asm_out_valid` path had cost that port 33 ps
  (`runs/eco_stall.rst`).
- Sign-off of the ECO configuration in the main build, whose ECO DEF is byte-identical to that of
  a clean clone of f000689 (`signoff run
  signoff/bts_stall.toml -j 6`, not a release run): 29 checks passed, `frozen` among them (no cell
  added, removed, moved or resized, 46 nets rerouted, kept layers unchanged), `equiv` and `rtl`;
  only `record` failed, since `runs/signoff.csv` had no row for `bts-1.4-eco` yet. The run with
  `--record` then ended in `SIGNOFF PASS bts-1.4-eco: 29 passed`, and its figures are in
  `runs/signoff.csv` (caee886). `signoff run signoff/bts_stall.toml --release -j 6` at b4b1193
  then ended in `SIGNOFF PASS bts-1.4-eco: 30 passed` with `signoff/pending` empty. These are
  main-build runs; the release procedure on a clean clone has not been made. Setup +10.1 /
  +70.4 / +101.9 ps and hold +10.3 / +9.7 / +6.6 ps at SS / TT / FF, shift setup +5.67 ns, power
  64.7 mW, coverage 99.2% / 96.7%, mutants 26 of 30 and 19 of 20.
- Open: the release run of both configurations on a clean clone, the ECO database's views, clock
  report and clone list.
- CI with the ECO steps (its bench, the ECO through routing with the layer check, and sign-off's
  `equiv` of the ECO netlist): `HOME= bash .ci/run` passed on a clean clone of f000689 in about
  13 minutes, with the final and ECO DEFs byte-identical to the main build.
- Weak: `equiv` uses as its reference the 1.3 synthesis with the change's cones patched in, not a
  full resynthesis, because two syntheses fill the undefined lane source 3 of `bts_lane_mem`
  differently in 15 staging-register bits. A flag cleared only by a step start and not by the
  reset cannot be told apart at the ports, so no bench run kills that fault.

Open or weak, and written down:

- A change of the size of 1.2 cannot be made in metal alone: near any register the spares hold
  about three multiplexers or a dozen simple gates and three flops (`doc/plan.rst`, Spare cells).
  The spares are R-threshold cells of one size, and they serve no function of the present logic.
- The worst setup and hold paths are the assembly link's ports: their registers hang on the
  ungated root tree, whose delay scales differently between corners than the lane's gated tree,
  so the window for their input paths is narrow (`runs/layout_1.3.rst`).
- The repair after routing adds 1,300 to 1,600 hold buffers in one round when the worst hold is
  just under the flow's 5 ps margin, most of them on scan inputs (6,970 hold buffers in all).
- Three mutants of the main draw and one control mutant survive every bench run, and with the
  bank gates a fourth of the main draw: the main draw is at 26 of 30, one above its bar.
  `tb/README.rst` says why no port-level test reaches them.
- The junction equation couples only to the outlet cells of incoming pipes (review case R2-3),
  which the linearization engine must respect.
- Synthesis left about 2,500 enabled registers ungated, and the FMAs and the reciprocal compute on
  every cycle (`runs/power_1.1.rst`).
- The flow times both corners in one session, and so picks another reference register for the port
  budgets than sign-off does. The repair after the tree and the ECO round keep 10 ps of setup
  margin for that.
- The subnormal pivots reach the reciprocal as zero, so they test no path of their own.
- The equivalence checker ends a real difference as "no answer" (exit 2) rather than a
  counterexample; the check fails either way (`tools/equiv/README.rst`).
- The scan shift check covers shift only, not capture, at-speed paths or fault coverage. 32 flops
  are not scanned (crossing synchronizers' first stages, reset synchronizers, two port flops with an
  asynchronous clear), nor are the 90 spare flops.
- Equivalence is proved with `scan_en` and `test_mode` at 0, scan outputs aside.
- The SRAM views of the kit are abstract, with a typical corner only, so every figure that rests on
  them (macro timing, power, IR drop) is an estimate.
- Only `LANES = 1` is built; the two-lane bench runs the RTL at `LANES = 2` in simulation only.
- The benchmark's solve time leaves 35 cycles of margin.

No limit of `signoff/bts.limits.toml` (the specification's, locked) was found to misstate the
requirements, and `signoff/pending` is empty.

## Building and testing

Tools: the `signoff` command (the project's sign-off, installed on the build machine), and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with the ASAP7
platform of the OpenROAD flow scripts. `build/` is a link to a scratch disk, made by hand.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (`make ci`): sign-off's lock, design, bench, coverage and mutation checks, the flow to the final layout, the routed-database checks, equivalence, the early sign-off on the DEF after the clock tree, the floorplan check with its damage test, and the two-lane bench |
| `make place`, `make route`, `make eco`, `make final` | the flow up to a stage; each stage is redone when its inputs' content changes |
| `make layout_checks`, `make equiv` | the routed-database checks and the equivalence of the final netlist with the RTL |
| `make check`, `make check_test` | the floorplan check (spares included) on the routed DEF, and the same on damaged copies |
| `make checks` | the project's own checks on the final layout (`scripts/README.rst`) |
| `make views` | hand-off views (GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC, spare list), each compared with the final layout; `make views_test` shows each comparison failing on a damaged view |
| `make spare_list` | the spare list from the final DEF (`doc/spares.csv` is its committed copy) |
| `make clock_report` | clock insertion delay, skew and port-register arrival at each corner |
| `make clone_list` | the clone list's figures, from the placement and a placement with the clones merged |
| `make signoff` | the own checks and the whole sign-off command on the final layout; `SIGNOFF_FLAGS=--record` records the figures |
| `signoff run signoff/bts.toml --release` | the release bars, after `make signoff` with `signoff/pending` empty |
| `python3 scripts/power_breakdown.py build/signoff/bts build/final/bts.v` | the workload power of a sign-off run by part and unit |
| `tests/unit/run_lane.sh`, `tests/unit/run_junction.sh`, `tools/unit/run_ctrl.sh`, `tools/unit/run_lanes2.sh` | the unit benches and the two-lane bench |
| `tb/run.sh` | every bench run in both simulators |
| `python3 model/test_model.py` | the model's own checks |
| `python3 scripts/eco_cells.py` | what an ECO added, and what a metal-only version would need (`runs/spare_plan.rst`) |

Releases are rebuilt at their commits: `git checkout bbe5f32` (1.0), `fdf9e1e` (1.1) or `54ec7b1`
(1.3) and `make signoff`; for 1.2, `git checkout cf1250d`, `make pivot_eco` and `signoff run
signoff/bts_eco.toml`. The 1.4 ECO is `make stall_eco` and `signoff run signoff/bts_stall.toml`,
and `make signoff` runs the 1.3 and 1.4 configurations.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, units, integration notes, ECO guide, design review, clone and spare lists |
| `rtl/` | the RTL, one module a file (`files.f` gives the order) |
| `model/` | the bit-exact model, case generator, lane schedule compiler, junction list schedule |
| `tb/`, `tests/` | the top-level bench, unit benches, the two-lane bench and the cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout scripts and their settings, the spare cells among them |
| `eco/` | what a later ECO uses: the netlist patch by function, the ECO layout script, the frozen table's writer |
| `tools/` | everything that names the tools: make include, synthesis script, hooks, versions |
| `scripts/` | own checks for targets that sign-off doesn't measure |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `runs/` | the run table and records |
