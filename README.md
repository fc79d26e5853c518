# Esensa-BTS

Esensa-BTS is the implicit block-tridiagonal flow solver of an engine hardware-in-the-loop
simulator chip. On each backward-Euler step the linearization engine writes three 3x3 Jacobian
blocks and a right-hand side for every cell of a network of pipes and junctions, and the block
returns each cell's 3-element state update. It eliminates each pipe in a forward sweep, solves the
junction system densely, and substitutes back, in IEEE binary32 with one rounding per FMA, bit-exact
to the reference model in `model/`. The block is one flat ASAP7 hard macro, top module `bts`,
timed at 709 ps (1.41 GHz) at SS. Trial synthesis set the size parameter `LANES` to 1: one sweep
lane of 4 pipes and 128 cells, 6 junctions and 7 SRAM macros.

![layout of the first full pass](runs/bts_layout.png)

The figures below come from commit 5fa6230 (layout, first full pass in `runs/first_layouts.rst`),
commit 812624b (first whole sign-off run, same RTL) and commit 60b015a (bench). **The block is not signed off**: only the checks named below have
passed `signoff`, and the rest stand open in `signoff/pending`.

| target (specification) | measured | from |
|---|---|---|
| core clock 709 ps at SS, 5% OCV, 21 ps uncertainty | sign-off slack passes in both modes at every corner; the flow read WNS +0.7 ps | `runs/signoff_first.rst`, 812624b |
| hold at FF, 10 ps uncertainty | sign-off slack passes; the flow read +6.0 ps | `runs/signoff_first.rst`, 812624b |
| fabric clock 1,000 ps | met within the WNS above | routed, 5fa6230 |
| benchmark network solved in under 9,000 cycles | 8,964 (`FIGURE solve_cycles`) | bench `+test=workload` |
| FMA issue to result at most 6, reciprocal at most 10 | 6 and 10 | RTL |
| about 80,000 placed cells | 81,153 standard cells (70,700 synthesized) | routed, 5fa6230 |
| SRAM macros (13 planned at 2 lanes) | 7 at `LANES = 1` | `runs/trial_synthesis.rst` |
| SLVT at most 25% of cells | 7.3% | routed DEF |
| outline 1.6:1 at 62% utilization | 1.599, 62.0% placed (63% after the tree), die 238.41 x 149.04 um | floorplan check |
| pin sides, macro orientation, channels of at least 14 um | pass | floorplan check |
| signals on M1 to M7 | pass (router: 0 violations) | routed, 5fa6230 |
| scan chains of at most 1,200 flops | 20 chains, longest 759 | floorplan check |
| worst slack of every FMA and reciprocal stage 0 to 140 ps | not measured yet | |
| no lane register drives more than 24 loads | not measured on the final netlist yet | |
| static IR drop at most 3% | 3.01% VDD, 3.49% VSS (feed points of an earlier outline) | `runs/signoff_first.rst` |

## Status

Closed: the specification (`doc/`), the reference model and its cases, the full RTL at
`LANES = 1`, the self-checking bench (all ten runs pass in both simulators), constraints for both
modes, and a flow that takes the block through placement, clock tree, routing and GDS with no
router violation. In the first whole sign-off run (`runs/signoff_first.rst`, RTL of 812624b, the
same as 5fa6230) these checks passed: lock, design, bench, size, structure, coverage, equivalence,
gate-level simulation, crossings, placement, macros, grid, antenna, parasitics, corners, slack in
both modes at every corner, clocks, SDC, constraint coverage, exceptions, routing, power, DRC and
LVS.

Open, each with its figure in `signoff/pending`: electrical (48 pins over the 0.32 ns slew limit at
SS, on the scan-enable tree and one repair buffer); IR drop (3.01% on VDD and 3.49% on VSS against 3%,
with feed points typed for an earlier outline); the mutation check, which runs in CI and catches
23 of 30 mutants against a bar of 85%; the checks that the first whole run had not finished when
its results were taken (RTL match, goals, record); the project's own checks on the final netlist (stage slack, fan-out, clone list
with placed paths) and the scan shift simulation. The junction equation couples only to the outlet
cells of incoming pipes (review case R2-3 in `doc/design_review.rst`), which the linearization
engine must respect. The benchmark's solve time leaves 35 cycles of margin.

## Building and testing

Tools: the `signoff` command (the project's sign-off, installed on the build machine), and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with the ASAP7
platform of the OpenROAD flow scripts. `build/` is a link to a scratch disk, made by hand.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (`make ci`): sign-off's lock, design, bench and mutation checks, the flow through routing, the early sign-off on the placed DEF, and the floorplan check |
| `make place`, `make route`, `make final` | the flow up to a stage; each stage is redone when its inputs' content changes |
| `make views` | hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC |
| `make signoff` | the whole sign-off command on the final layout |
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
