# Esensa-BTS

Esensa-BTS is the implicit block-tridiagonal flow solver of an engine hardware-in-the-loop
simulator chip. On each backward-Euler step the linearization engine writes three 3x3 Jacobian
blocks and a right-hand side for every cell of a network of pipes and junctions, and the block
returns each cell's 3-element state update. It eliminates each pipe in a forward sweep, solves the
junction system densely, and substitutes back, in IEEE binary32 with one rounding per FMA, bit-exact
to the reference model in `model/`. The block is one flat ASAP7 hard macro, top module `bts`,
timed at 709 ps (1.41 GHz) at SS. Trial synthesis set the size parameter `LANES` to 1: one sweep
lane of 4 pipes and 128 cells, 6 junctions and 7 SRAM macros.

![layout of bts release 1.2, signal routing over the placed cells](runs/bts_layout_1.2.png)

Release 1.2 is commit cf1250d: the 1.1 layout with a functional ECO that reports where the first
bad pivot of a step was met (section Release 1.2 below, `runs/release_1.2.rst`). Its release run
passed with the `frozen` check passing. The picture is its ECO database; `runs/bts_layout.png` is
that of 1.1.

Release 1.1 is commit fdf9e1e. Its layout is the one that the flow of that commit builds from the
RTL frozen at 08a8b8c (`runs/rtl_freeze.rst`). It equals, byte for byte in DEF, netlist and SPEF,
the layout of 8850d36 that the whole sign-off run measured, since fdf9e1e only applies the supply
rules to the scan output buffers earlier in the flow. Release 1.1 brings the workload power from
98.2 mW to 63.3 mW: every SRAM is clocked only in the cycles in which it is read or written,
synthesis gates groups of registers that share a load enable, and the junction unit rests through
the forward sweep (`runs/power_baseline.rst`, `runs/power_1.1.rst`). The function and the cycle
counts are those of 1.0. The 1.1 figures below come from the whole sign-off run on a clean clone of 8850d36
(`runs/signoff_fifth.rst`, recorded in `runs/signoff.csv`), and the release run on fdf9e1e
repeated them (`runs/release_1.1.rst`). Release 1.0 (commit bbe5f32, flow of 1f1aa1c, RTL 251b291)
stays buildable from its commit, and its figures stand beside them.

**The block is signed off:** on a clean clone of cf1250d, `make signoff` ended in `SIGNOFF PASS
bts: 28 passed` (release 1.1's layout) and `SIGNOFF PASS bts-1.2-eco: 29 passed` (the ECO), with
`signoff/pending` empty, and `signoff run signoff/bts_eco.toml --release` then passed (30 passed).
`signoff run signoff/bts.toml --release` passed on fdf9e1e for 1.1.

| target (specification) | release 1.1 | release 1.0 | from |
|---|---|---|---|
| core clock 709 ps at SS, 5% OCV, 21 ps uncertainty | setup slack +8.6 ps (func, SS), +79.7 ps (TT), +109.0 ps (FF) | +10.6, +71.2, +101.7 ps | sign-off `slack` |
| hold at every corner | +7.1 ps (SS), +5.3 ps (TT), +4.0 ps (FF), func | +22.3, +11.3, +4.9 ps | sign-off `slack` |
| fabric clock 1,000 ps | met within the slack above | met | sign-off `slack` |
| shift mode at 100 MHz | setup +5.71 ns (SS), hold as above | +5.70 ns | sign-off `slack` |
| benchmark network solved in under 9,000 cycles | 8,964 | 8,964 | sign-off `goals` |
| FMA issue to result at most 6, reciprocal at most 10 | 6 and 10 | 6 and 10 | RTL |
| about 80,000 placed cells | 75,473 standard cells in the final netlist, taps and fill aside (62,450 synthesized) | 83,810 (70,416) | own SLVT check, sign-off `size` |
| SRAM macros (13 planned at 2 lanes) | 7 at `LANES = 1`, each behind its own clock gate | 7 | `runs/trial_synthesis.rst` |
| SLVT at most 25% of cells | 10.3% | 8.4% | own check |
| outline 1.6:1 at 62% utilization, die at most 35,500 um2 | aspect 1.601, 62.3% placed, 63.8% routed; die 234.252 x 146.340 um (34,280 um2), core 229.932 x 142.020 um; standard-cell area 11,549 um2 | 1.599, 61.9% and 63.5%; die 237.816 x 148.770 um (35,380 um2) | floorplan check, sign-off `goals` and `placement` |
| pin sides, macro orientation, channels of at least 14 um | pass | pass | floorplan check |
| signals on M1 to M7 | 0 router violations, 0 opens; sign-off `routing`, `drc`, `lvs` pass | same | sign-off |
| scan chains of at most 1,200 flops | 20 chains, longest 746, 14,790 scan flops; every chain shifts in simulation through the clock gates | 20, 746, 14,780 | scan shift check |
| worst slack of every FMA and reciprocal stage 0 to 140 ps | 5.2 to 106.1 ps over 24 stages | 12.8 to 74.4 ps | stage slack check |
| no lane register drives more than 24 loads | at most 21 | at most 23 | fan-out check |
| every clone required | 27 clones of 10 registers, each over 24 loads merged | same | clone check, `doc/clones.csv` |
| static IR drop at most 3% | 0.91% VDD, 1.20% VSS | 1.15%, 1.60% | sign-off `ir` |
| coverage of lines and branches at least 90% | 99.2% and 96.7% | 99.2% and 96.7% | sign-off `coverage` |
| mutation bars 85% and 70% | 86.7% (26 of 30) and 95% (19 of 20) | 90% and 95% | sign-off `mutants` |
| final netlist equal to the RTL | proved, 17 of 14,851 register next states by 64 random runs | proved | sign-off `rtl`, `equiv` |
| workload power at TT at most 75 mW (goal of release 1.1) | 63.3 mW, 24.9 mW of it in the SRAMs (19.8 mW their fixed figure) | 98.2 mW, 46.7 mW in the SRAMs | sign-off `power` and `goals` |

## Release 1.2 (released, commit cf1250d)

Release 1.2 adds the location of the first bad pivot to STEP_DONE beat 1 [62:48]
(`doc/interface.rst`, First bad pivot), as a functional ECO on the 1.1 layout (`doc/eco.rst`).
The RTL, bench and flow of 1.1 are unchanged and `make` still rebuilds the 1.1 database. The 1.2
changes are patches in `eco/`, which `make pivot_eco` applies to a copy of the tree
(`build/pivot_eco/tree`). The copy is synthesized with the 1.1 script, `eco/patch_netlist.py`
patches the final 1.1 netlist by matching nets by function, and `eco/pivot_eco.tcl` has the 1.1
database take on the patched netlist with every start cell fixed, repairs only the new cells,
routes them, refills and writes DEF, netlist, SPEF and GDS. Its sign-off configuration is
`signoff/bts_eco.toml`, with the same locked limits, a `[frozen]` table (written by
`eco/frozen_table.py`) and its own goals. The ECO's rounds are in `runs/eco_pivot.rst`.

The figures of 1.2 below come from the release run on a clean clone of commit cf1250d
(`runs/release_1.2.rst`): `make signoff SIGNOFF_FLAGS="--record -j 6"` there passed both
configurations and left `runs/signoff.csv` unchanged, and `signoff run signoff/bts_eco.toml
--release -j 6` ended in `SIGNOFF PASS bts-1.2-eco: 30 passed; not applicable: antenna, rebuilt,
levels, faults`. The 1.1 figures are those of its release run.

| figure | release 1.2 (ECO) | release 1.1 | release 1.0 | from |
|---|---|---|---|---|
| setup slack at SS, TT, FF (func) | +8.6, +79.3, +109.6 ps | +8.6, +79.7, +109.0 ps | +10.6, +71.2, +101.7 ps | sign-off `slack` |
| hold slack at SS, TT, FF (func) | +7.1, +4.4, +4.0 ps | +7.1, +5.3, +4.0 ps | +22.3, +11.3, +4.9 ps | sign-off `slack` |
| setup slack of the ECO's own paths at SS (at least 10 ps) | +26.4 ps over 179 endpoints | n/a | n/a | own `eco_paths` check |
| cells added, removed, resized, moved | 604, 0, 0, 0 (goals 800, 0, -, 0); 2,005 nets rerouted | n/a | n/a | sign-off `frozen`, `goals` |
| standard cells, taps and fill aside | 76,077 | 75,473 | 83,810 | own SLVT check |
| registers | 14,881 (59 new, all scanned) | 14,822 | 14,812 | sign-off `size`, scan shift check |
| scan chains | 20, longest 766 flops | 20, longest 746 | 20, longest 746 | scan shift check |
| SLVT share | 10.7% | 10.3% | 8.4% | own check |
| die, utilization routed | 34,280 um2, 64.0% | 34,280 um2, 63.8% | 35,380 um2, 63.5% | sign-off `goals`, `placement` |
| workload power at TT (goal 75 mW from 1.1) | 63.5 mW | 63.3 mW | 98.2 mW | sign-off `power` |
| static IR drop, VDD and VSS | 0.91%, 1.20% | 0.91%, 1.20% | 1.15%, 1.60% | sign-off `ir` |
| benchmark solve | 8,964 cycles | 8,964 cycles | 8,964 cycles | sign-off `goals` |
| coverage, mutants | 99.2% lines, 96.7% branches; 26 of 30 and 19 of 20 | same | 99.2%, 96.7%; 27 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |
| equivalence | ECO netlist proved equal to the new synthesis and to the patched RTL | final netlist equal to the RTL | same | sign-off `equiv`, `rtl`; the equivalence checker |

Tests: the copy's bench has two more runs, `pivots` (14 steps) and `pivot_resets` (6 steps), with
the tests of `doc/eco.rst`. All 12 runs pass in both simulators on the patched RTL, and `pivots`,
`pivot_resets` and `special` fail on the 1.1 RTL. A planted fault that drives the field in every
packet kind fails `pivots` at its refused step. No drawn mutant survives in the new logic, and 23
of 26 hand-planted faults there were caught; the other three are invisible at the ports with one
lane. The changed RTL patch was reviewed again (row E-8 of `doc/design_review.rst`). The views of
the ECO database (`make views VIEW_STEP=pivot_eco VIEW_DIR=build/views_eco`) pass their 20 checks
and `views_test` 19 of 19, and `doc/integration.rst` gives what 1.2 changes for the chip.

Open or weak in 1.2:

- With `LANES = 2` a lane without pipes keeps an earlier step's flags and location (E-8); only
  `LANES = 1` is built, where this can't occur. The choice over lanes is not simulated.
- The netlist patch matches nets by their values on random patterns. A match that is wrong on
  rare inputs is caught only by the equivalence checks, as happened once for the status snap,
  whose cone is now copied back to registers (`ECO_EXACT`).
- The ECO database's utilization is 64.0%, above the 62 +/- 2% band of the flow's floorplan, since
  the ECO adds cells inside the frozen core. The floorplan check holds the 1.1 routed design.
- The subnormal pivots reach the reciprocal as zero, so they test no path of their own, and the
  core reset of `pivot_resets` lands after the bad pivot was checked in the forward sweep.

## Status

Closed: the specification (`doc/`), the reference model and its cases, the RTL at `LANES = 1`
(frozen at 08a8b8c), the self-checking bench (ten runs, all passing in both simulators, locked
since release 1.0), constraints for both modes, and a flow that takes the block from RTL through
placement, clock tree, routing, an ECO round, fill and GDS with no router violation, which `make`
rebuilds from committed files. Every sign-off check with something to judge passed in the whole
run: lock, size, design, structure, bench, coverage, mutants, gate-level simulation, equivalence,
rtl, crossings, placement, grid, macros, routing, DRC, LVS, parasitics, corners, slack, clocks,
electrical, SDC, constraint coverage, exceptions, power, IR drop, goals (power included) and
record. The project's own checks all pass (`scripts/README.rst`), and so do the unit benches of the
lane, the junction unit and the control units. The hand-off views (`make views`) are built from the
release layout and each is compared with it (`runs/release_1.1.rst`), the clock report includes
the SRAM gates, and `doc/integration.rst` tells the chip team how to place the block. CI (`bash
.ci/run`) runs the bench, coverage and mutation checks, the flow to the final layout, the checks of
the routed and ECO databases, equivalence of the final netlist with the RTL, the early sign-off and
the floorplan check, then the 1.2 ECO's bench, layout and equivalence steps. From a clean clone of
cf1250d with an empty HOME it passed in 11 minutes on a new machine, beside the release clone's
`make signoff`, and rebuilt the final 1.1 DEF, the ECO DEF and the ECO netlist byte for byte as
that clone did (`runs/release_1.2.rst`).

Closed in 1.2: the first-bad-pivot field of STEP_DONE, as patches in `eco/` and an ECO on the 1.1
database with no start cell moved or removed; its bench, the equivalence of the ECO netlist with
the patched RTL, the own checks and every sign-off check on the ECO database, the views, clone
list and clock report of the ECO database, and its release run on cf1250d.

Open or weak, and written down:

- The junction equation couples only to the outlet cells of incoming pipes (review case R2-3 in
  `doc/design_review.rst`), which the linearization engine must respect.
- Three mutants of the main draw and one control mutant survive every bench run, and with the
  bank gates a fourth of the main draw: the test enable of bank J0's gate stuck at 1, which
  changes only power. The main draw is at 26 of 30, one above its bar. `tb/README.rst` says why no
  port-level test reaches them.
- Setup at SS is +8.6 ps, below the ECO round's 10 ps aim, on an FMA's trailing-zero count: the
  ECO round on this layout was undone for too little gain. The flow's own final timing read +4.1 ps.
- Hold at FF is +4.0 ps, on `asm_out_ready` into the link's `beat_sent` register, which the chip's
  clock balance must keep (`doc/integration.rst`).
- Synthesis left about 2,500 enabled registers ungated (the configuration, the assembly link out,
  the step control and part of the junction unit) without a reason that its report gives, and the
  FMAs and the reciprocal compute on every cycle (`runs/power_1.1.rst`).
- The flow times both corners in one session, and so picks another reference register for the port
  budgets than sign-off does. The repair after the tree and the ECO round keep 10 ps of setup
  margin for that.
- The clones left stand on their load counts alone: with them merged, the placement buffers their
  nets (`runs/clones.rst`).
- The equivalence checker ends a real difference as "no answer" (exit 2) rather than a
  counterexample; the check fails either way (`tools/equiv/README.rst`).
- The scan shift check covers shift only, not capture, at-speed paths or fault coverage. 32 flops
  are not scanned (crossing synchronizers' first stages, reset synchronizers, two port flops with an
  asynchronous clear).
- Equivalence is proved with `scan_en` and `test_mode` at 0, scan outputs aside, and with no check
  for glitches on clocks and resets (`tools/equiv/README.rst`).
- The SRAM views of the kit are abstract, with a typical corner only, so every figure that rests on
  them (macro timing, power, IR drop) is an estimate.
- The Liberty views come per mode (`func` and `shift`) and corner, with the 5% derate on the
  clock-to-output arcs, and `make views` compares both modes with the layout (1.1 layout: at most
  4.4 ps optimistic, on `scan_out[3]`, and 6.4 ps pessimistic at SS). The timer used for that
  comparison leaves a clock gate untimed when its enable is held at 1, so the shift reference
  releases `scan_en` and `test_mode`, and in shift only the scan ports are compared; the
  functional ports' shift arcs are checked for presence only (`scripts/README.rst`).
- The benchmark's solve time leaves 35 cycles of margin.

## Building and testing

Tools: the `signoff` command (the project's sign-off, installed on the build machine), and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with the ASAP7
platform of the OpenROAD flow scripts. `build/` is a link to a scratch disk, made by hand.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (`make ci`): sign-off's lock, design, bench, coverage and mutation checks, the flow to the final layout, the routed-database checks, equivalence, the early sign-off on the placed DEF, and the floorplan check; then the 1.2 ECO's lock, design and bench checks, the ECO with its router check, and equivalence of the ECO netlist with the patched RTL |
| `make place`, `make route`, `make eco`, `make final` | the flow up to a stage; each stage is redone when its inputs' content changes |
| `make layout_checks`, `make equiv` | the routed-database checks and the equivalence of the final netlist with the RTL |
| `make checks` | the project's own checks on the final layout (`scripts/README.rst`) |
| `make views` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), each compared with the final layout; `make views_test` shows each comparison failing on a damaged view |
| `make clock_report` | clock insertion delay, skew and port-register arrival at each corner |
| `make clone_list` | the clone list's figures, from the placement and a placement with the clones merged |
| `make pivot_eco` | release 1.2: the patched copy (`build/pivot_eco/tree`), its synthesis, the netlist patch and the ECO on the final 1.1 database, in `build/pivot_eco` |
| `make pivot_eco_checks`, `make pivot_eco_equiv`, `make pivot_eco_clock_report` | the own checks, the equivalence with the patched RTL and the clock report of the ECO database; `make views VIEW_STEP=pivot_eco VIEW_DIR=build/views_eco` its views |
| `make signoff` | the own checks and the whole sign-off command on the final 1.1 layout, then on the 1.2 ECO (`signoff/bts_eco.toml`); `SIGNOFF_FLAGS=--record` records their figures |
| `signoff run signoff/bts.toml --release`, `signoff run signoff/bts_eco.toml --release` | the release bars of 1.1 and 1.2, after `make signoff` with `signoff/pending` empty |
| `python3 scripts/power_breakdown.py build/signoff/bts build/final/bts.v` | the workload power of a sign-off run by part and unit |
| `tests/unit/run_lane.sh`, `tests/unit/run_junction.sh`, `tools/unit/run_ctrl.sh` | the unit benches |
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
| `eco/` | release 1.2: the RTL, model and bench patches, the copy's builder, the netlist patch, the ECO layout script and the frozen table's writer |
| `tools/` | everything that names the tools: make include, synthesis script, hooks, versions |
| `scripts/` | own checks for targets that sign-off doesn't measure |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `runs/` | the run table and records |
