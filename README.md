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

**Release 1.4 is commit ca35a3e, and is the released design.** 1.4 adds STALLED to STEP_DONE
beat 0 [37] (`doc/interface.rst`, Back-pressure flag) as a metal-only ECO on the 1.3 layout: 18
spare cells, 3 of them flops, and 47 nets rewired in M1 to M4, with every base layer, M5 to M9 and
V4 to V9 unchanged, so that the change costs the masks of M1 to M4 and V1 to V3 (`make stall_eco`,
`doc/eco.rst`, `runs/eco_stall.rst`). The frozen 1.3 RTL, bench and model stay as they are, and
the change lives in `eco/*.patch`. The picture below shows the changed nets over the 1.3 cells.
What 1.4 changes for the chip is in `doc/integration.rst` (Release 1.4).

![changed nets of the 1.4 ECO over the 1.3 layout](runs/bts_eco_1.4_changed.png)

**The block is signed off:** on a clean clone of 3d34460 beside the locked files, with an empty
build folder, `make signoff SIGNOFF_FLAGS="--record -j 6"` built the 1.3 layout and the 1.4 ECO on
it, ran the project's own checks on both (all pass) and ended in `SIGNOFF PASS bts: 28 passed` and
`SIGNOFF PASS bts-1.4-eco: 29 passed` with `runs/signoff.csv` unchanged; its final and ECO DEFs,
netlists and SPEF are byte for byte those of the main build. The clone then moved to ca35a3e, which
changes only a report script and documents, and `signoff run signoff/bts_stall.toml --release -j 6`
passed there with `signoff/pending` empty (`runs/release_1.4.rst`). The 1.4 figures below come from
that clone; those of 1.3 from its own release run (`runs/release_1.3.rst`, commit 54ec7b1), which
the same clone repeated figure for figure.

| target (specification) | release 1.4 (ECO on 1.3) | release 1.3 | release 1.2 (ECO) | release 1.1 | release 1.0 | from |
|---| --- |---|---|---|---|---|
| core clock 709 ps at SS, 5% OCV, 21 ps uncertainty (flow aim +10 ps) | +10.1 ps (SS), +70.4 (TT), +101.9 (FF) | setup +11.5 ps (SS), +70.5 (TT), +101.3 (FF) | +8.6, +79.3, +109.6 | +8.6, +79.7, +109.0 | +10.6, +71.2, +101.7 | sign-off `slack` |
| hold at every corner | +10.3 ps (SS), +9.7 (TT), +6.6 (FF) | +11.9 ps (SS), +9.9 (TT), +6.0 (FF) | +7.1, +4.4, +4.0 | +7.1, +5.3, +4.0 | +22.3, +11.3, +4.9 | sign-off `slack` |
| shift mode at 100 MHz | +5.67 ns | setup +5.67 ns (SS), hold as above | +5.71 ns | +5.71 ns | +5.70 ns | sign-off `slack` |
| benchmark network in under 9,000 cycles, bit-exact | 8,964 | 8,964 | 8,964 | 8,964 | 8,964 | sign-off `bench`, `goals` |
| FMA issue to result at most 6, reciprocal at most 10 | 6 and 10 | 6 and 10 | 6 and 10 | 6 and 10 | 6 and 10 | RTL |
| about 80,000 placed cells | 79,222 (63,002 synthesized), no cell added | 79,222 (62,994 synthesized), spares included | 76,077 | 75,473 | 83,810 | sign-off `size`, own SLVT check |
| SRAM macros (13 planned at 2 lanes) | 7 | 7 at `LANES = 1` | 7 | 7 | 7 | `runs/trial_synthesis.rst` |
| SLVT at most 25% of cells | 8.9% | 8.9% | 10.7% | 10.3% | 8.4% | own check |
| die at most 35,500 um2 at 1.6:1, 62 +/- 2% utilization | as 1.3; 63.9% routed | 236.250 x 147.690 um (34,892 um2), aspect 1.600; 61.6% placed, 63.9% routed, spares counted | 34,280 um2; 64.0% routed | 34,280 um2; 62.3% and 63.8% | 35,380 um2; 61.9% and 63.5% | floorplan check, sign-off `placement` |
| pin sides, macro orientation, channels of at least 14 um | pass | pass | pass | pass | pass | floorplan check |
| signals on M1 to M7 | 0 router violations; `routing`, `drc`, `lvs`, `frozen` pass | 0 router violations; `routing`, `drc`, `lvs` pass | same | same | same | sign-off |
| scan chains of at most 1,200 flops, every chain shifting | 20, 747, 14,780 (3 used spare flops in chains) | 20 chains, longest 746, 14,777 scan flops (90 spare flops apart) | 20, 766, 14,849 | 20, 746, 14,790 | 20, 746, 14,780 | scan shift check |
| worst slack of every FMA and reciprocal stage 0 to 140 ps | 13.0 to 91.8 ps | 13.0 to 91.8 ps over 24 stages | 5.2 to 106.1 | 5.2 to 106.1 | 12.8 to 74.4 | stage slack check |
| no lane register drives more than 24 loads | at most 20 | at most 20 | at most 21 | at most 21 | at most 23 | fan-out check |
| every clone required, list matching the netlist | 24 of 9 | 24 clones of 9 registers | 27 of 10 | 27 of 10 | 27 of 10 | clone check, `doc/clones.csv` |
| static IR drop at most 3% per rail | 0.91% VDD, 1.24% VSS | 0.91% VDD, 1.24% VSS | 0.91%, 1.20% | 0.91%, 1.20% | 1.15%, 1.60% | sign-off `ir` |
| coverage of lines and branches at least 90% | 99.2% and 96.7% (patched RTL) | 99.2% and 96.7% | same | same | same | sign-off `coverage` |
| mutation bars 85% and 70% | 26 of 30 and 19 of 20 | 86.7% (26 of 30) and 95% (19 of 20) | same | same | 90%, 95% | sign-off `mutants` |
| final netlist equal to the RTL | `equiv` proved against the 1.3 synthesis with the change patched in; `rtl` against the patched RTL with 17 of 45,538 compare points (reciprocal `s2_estimate`) on 20,000 random cycles, as for 1.3; the own run gave no answer | proved | proved (ECO netlist) | proved | proved | sign-off `rtl`, `equiv`; `make equiv` |
| workload power at TT at most 75 mW (goal from 1.1) | 64.7 mW | 64.7 mW | 63.5 mW | 63.3 mW | 98.2 mW | sign-off `power`, `goals` |
| spare cells (from release 1.3) | 1,422 free, 18 used (`doc/spares_1.4.csv`) | 1,440 in 90 groups, 149.6 um2; every register within 20.3 um of a spare of each type (limit 22) | none | none | none | floorplan check, `doc/spares.csv` |

## Status

Closed: the specification (`doc/`), the reference model and its cases, the RTL at `LANES = 1`
with the first-bad-pivot field, the self-checking bench (twelve runs, all passing in both
simulators, as locked), constraints for both modes, and a flow that takes the block from RTL
through placement with spares, clock tree, routing, an ECO round, fill and GDS with no router
violation, which `make` rebuilds from committed files. Every sign-off check with something to
judge passed in the release run. The project's own checks all pass (`scripts/README.rst`), and so
do the unit benches of the lane, the junction unit and the control units, and the two-lane bench
(`tools/unit/run_lanes2.sh`). The hand-off views (`make views`, and with `VIEW_STEP=stall_eco` for 1.4)
are built from the release layout and compared with it, the spare list is in `doc/spares.csv` (1.3)
and `doc/spares_1.4.csv` and in the views, the clock report includes the SRAM gates, and
`doc/integration.rst` tells the chip team how to place the block, what 1.4 changes and how a
metal-only change uses the spares. CI (`bash .ci/run`) runs the bench, coverage and mutation
checks, the flow to the final layout, the checks of the routed database, equivalence of the final
netlist with the RTL, the early sign-off on the DEF after the clock tree, the floorplan check with
the spares and its test on damaged copies, the two-lane bench, and the 1.4 ECO: its bench, `make
stall_eco` through detailed routing with the layer check, and sign-off's `equiv` of its netlist.
From a clean clone of ca35a3e with an empty HOME it passed in 13 minutes (767 s), with the final
and ECO DEFs byte-identical to the release clone's.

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

Closed in 1.4 (metal-only ECO on the 1.3 layout):

- The interface text, the model, bench and RTL patches: the patched bench passes its 12 runs on
  the patched RTL and fails on the 1.3 RTL (stalls, core_reset, fab_reset runs), and 8 of 8
  planted faults in the new logic are caught (`tests/eco/stall_mutants.sh`).
- The metal-only method as scripts (`eco/spare_map.py`, `eco/metal_*.py`, `eco/metal_*.tcl`,
  `make stall_eco`): 18 spares (3 flops, 4 INV, 4 NAND2, 3 OAI21, 1 NOR2, 3 BUF), 12 start pins
  rewired, 47 nets changed, 46 of them rerouted, in M1 to M4 only; the layer check finds M5 and up
  and V4 and up byte-identical to 1.3. Three routing runs are in `runs/eco_stall.rst`.
- Sign-off of `signoff/bts_stall.toml` in the release clone: `frozen` (base layers, pins, pin
  order, outline, ports, clock tree, M5 to M7 and V4 to V6), zero-cell goals (none added, removed,
  moved or resized), `equiv` and `rtl`, setup +10.1 / +70.4 / +101.9 ps and hold +10.3 / +9.7 /
  +6.6 ps at SS / TT / FF, shift +5.67 ns, the ECO's own paths at least +81.2 ps at SS
  (`eco_paths`), power 64.7 mW; the release run passed with `signoff/pending` empty.
- Own checks on the ECO layout all pass: the floorplan check holds the free spares to the plan less
  the 18 used ones, the used spare flops sit in chains 1, 15 and 16 (now 747 flops and inverting)
  and all 20 chains shift, the clone list matches the ECO netlist, and the spare list
  `doc/spares_1.4.csv` marks the used spares and equals the ECO DEF's.
- Hand-off: views of the ECO database pass 20 of 20 checks and 19 of 19 damaged copies, the clock
  report passes and moves by at most 0.1 ps from 1.3, and only `asm_out_valid` changes at the
  ports (+3.8 ps clock-to-output at SS, `scripts/compare_views.py`). `doc/integration.rst` says
  what is left of the spares near the link and the status assembly.
- CI runs the ECO's bench, `make stall_eco` through detailed routing with the layer check, and
  sign-off's `equiv` of the ECO netlist: `bash .ci/run` with an empty HOME passed on a clean
  clone of ca35a3e in 767 s.

Open or weak, and written down:

- 1.4: `equiv`'s reference is the 1.3 synthesis with the change's cones patched in, not a full
  synthesis of the patched RTL, because two syntheses fill the undefined lane source 3 of
  `bts_lane_mem` differently in 15 staging-register bits. Sign-off's `rtl` proves the ECO netlist
  against the patched RTL except 17 of 45,538 compare points, the reciprocal's `s2_estimate`
  bits, which rest on 20,000 random cycles (for 1.3 the check leaves 17 points of the same
  register, which the own `make equiv` proves). The project's own equivalence run on the ECO
  netlist ends without an answer (exit 2), which is no pass, so no full proof of the ECO netlist
  against the patched RTL exists.
- 1.4: a STALLED flag cleared only by a step start and not by the core reset cannot be told apart
  at the ports, so no bench run kills that fault.
- 1.4: setup at SS lost 1.4 ps on an untouched 1.3 path (`asm_in_data[82]`), which was not traced.
  The `asm_out_valid` view is 3.3 ps optimistic against the layout at SS, inside the views check's
  tolerance.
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
|---| --- |---|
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
signoff/bts_eco.toml`; for 1.4, `git checkout ca35a3e` and `make signoff`, which builds the 1.3
layout, the ECO on it (`make stall_eco`) and runs both configurations (`signoff/bts.toml`,
`signoff/bts_stall.toml`). Views of the 1.4 database: `make views VIEW_STEP=stall_eco
VIEW_DIR=build/stall_eco/views`, and `make stall_eco_clock_report`.

## Layout of the repository

| folder | contents |
|---| --- |---|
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
