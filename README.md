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

![placement of bts release 1.7, spare cell groups in orange](runs/bts_layout_1.7.png)

Release 1.7 is laid out again from RTL (`runs/layout_1.7.rst`) with one mend at the command port:
every command that `cmd_in` takes after a reset has ended is answered. In 1.6, after a fabric reset
and a core reset a few nanoseconds apart, the first command's answer could be dropped and counted,
at the rated clocks too, because the command FIFO's clear could end on the acknowledge of the
other reset's clear while the status FIFO was still clearing. Each FIFO clear now ends only on its
own acknowledge, and the parser takes no command beat while the status writer is closed
(`doc/control.rst`, Clearing after a reset). The outline is sized for more repair growth and the
rows left over the SRAM banks are cut back, so the die is 237.870 x 148.770 um. The picture is the
placement with the spares in orange (`runs/bts_layout_1.7_final.png` is the routed layout). Every
mask changes against 1.6, and `doc/integration.rst` (Release 1.7) says what that means for the
chip. Releases 1.0 (bbe5f32), 1.1 (fdf9e1e), 1.2 (cf1250d), 1.3 (54ec7b1), 1.4 (ca35a3e, a
metal-only ECO on 1.3), 1.5 (8ff0ff6) and 1.6 (a7ff66c) stay buildable at their commits
(`doc/eco.rst`, History). The scripts and patches of the 1.4 ECO stay in `eco/` but outside the
build and CI, and run at ca35a3e.

**Release 1.7 is commit 3c26420. `make signoff` passes, but the release run fails one bar, so 1.7
is not signed off at the release bars.** On a clean clone of 51decfa beside the locked files,
with an empty build folder, `make signoff SIGNOFF_FLAGS="--record -j 6"` built the layout, ran the
project's own checks (all pass) and ended in `SIGNOFF PASS bts: 28 passed`, writing the figures
that 3c26420 commits; its final DEF, netlist and SPEF are byte for byte those of the main build.
In the same clone at 3c26420, `signoff run signoff/bts.toml --release -j 6` ended in `SIGNOFF FAIL
bts (not signed off): 28 passed; failed: mutants`: the locked main bench alone, which is what
counts at a release, catches 25 of 30 mutants (83.3%, the bar is 85%). The new survivor takes away
the parser's wait for the status writer; the port-level bench catches it, but the main bench's
runs never reach the case, and the locked bench cannot be changed here (`runs/release_1.7.rst`).
Later commits change documents and records only. The figures below come from the clean clone's
runs.

| target (specification) | release 1.7 | release 1.6 | release 1.5 | from |
|---|---|---|---|---|
| core clock 709 ps at SS, 5% OCV, 21 ps uncertainty (flow aim +10 ps) | setup +2.5 ps (SS), +76.5 (TT), +108.3 (FF) | setup +15.6 ps (SS), +80.2 (TT), +111.1 (FF) | +11.4, +73.0, +103.8 | sign-off `slack` |
| hold at every corner | +14.4 ps (SS), +9.1 (TT), +5.1 (FF) | +5.0 ps (SS), +2.6 (TT), +0.2 (FF) | +14.2, +9.4, +5.3 | sign-off `slack` |
| shift mode at 100 MHz | +5.69 ns | +5.68 ns | +5.70 ns | sign-off `slack` |
| benchmark network in under 9,000 cycles, bit-exact | 8,964 | 8,964 | 8,964 | sign-off `bench`, `goals` |
| FMA issue to result at most 6, reciprocal at most 10 | 6 and 10 | 6 and 10 | 6 and 10 | RTL |
| about 80,000 placed cells | 77,676 (62,028 synthesized), spares included | 76,878 (61,433 synthesized), spares included | 76,845 (62,724 synthesized) | sign-off `size`, own SLVT check |
| SRAM macros (13 planned at 2 lanes) | 7 at `LANES = 1` | 7 at `LANES = 1` | 7 | `runs/trial_synthesis.rst` |
| SLVT at most 25% of cells | 8.1% | 9.7% | 7.9% | own check |
| die at most 35,500 um2 at 1.6:1, 62 +/- 2% utilization | 237.870 x 148.770 um (35,388 um2), aspect 1.599; 62.8% routed, spares counted | 235.818 x 147.420 um (34,764 um2), aspect 1.600; 63.7% routed, spares counted | 235.980 x 147.420 um (34,788 um2), 63.5% | floorplan check, sign-off `placement` |
| pin sides, macro orientation, channels of at least 14 um | pass | pass | pass | floorplan check |
| signals on M1 to M7 | 0 router violations; `routing`, `drc`, `lvs` pass | 0 router violations; `routing`, `drc`, `lvs` pass | same | sign-off |
| scan chains of at most 1,200 flops, every chain shifting | 20 chains, longest 746, 14,788 scan flops (90 spare flops apart) | 20 chains, longest 746, 14,782 scan flops (90 spare flops apart) | 20, 746, 14,782 | scan shift check |
| worst slack of every FMA and reciprocal stage 0 to 140 ps | 13.3 to 110.9 ps over 24 stages | 10.6 to 88.7 ps over 24 stages | 11.3 to 118.0 | stage slack check |
| no lane register drives more than 24 loads | at most 22 | at most 23 | at most 22 | fan-out check |
| every clone required, list matching the netlist | 24 clones of 9 registers | 24 clones of 9 registers | 24 of 9 | clone check, `doc/clones.csv` |
| static IR drop at most 3% per rail | 0.94% VDD, 1.11% VSS | 1.09% VDD, 1.31% VSS | 0.90%, 1.30% | sign-off `ir` |
| coverage of lines and branches at least 90% | 99.2% and 96.7% | 99.2% and 96.7% | 99.2%, 96.7% | sign-off `coverage` |
| mutation bars 85% and 70% | **83.3% (25 of 30), bar missed at the release**, and 95% (19 of 20) by the main bench alone; 26 of 30 with the port-level bench, which `make signoff` counts | 86.7% (26 of 30) and 95% (19 of 20) by the main bench alone | 25 of 30 by the main bench alone, 26 with the port-level bench; 19 of 20 | sign-off `mutants` |
| final netlist equal to the RTL | `equiv` and `rtl` pass (`rtl` leaves 17 of 14,853 registers' next states to its 64 random runs of 20,000 cycles, which find no difference); own `make equiv` proves it | `equiv` and `rtl` pass (`rtl` leaves 17 of 45,550 compare points, the reciprocal's `s2_estimate`, on 20,000 random cycles); own `make equiv` proves it | the same | sign-off `rtl`, `equiv`; `make equiv` |
| workload power at TT at most 75 mW (goal from 1.1) | 64.5 mW | 63.8 mW | 63.3 mW | sign-off `power`, `goals` |
| spare cells (from release 1.3) | 1,440 in 90 groups, all free (`doc/spares.csv`) | 1,440 in 90 groups, all free (`doc/spares.csv`) | 1,440, all free | floorplan check, `doc/spares.csv` |

Figures of 1.4, 1.3, 1.2, 1.1 and 1.0 are in `runs/release_1.4.rst`, `runs/release_1.3.rst`,
`runs/release_1.2.rst`, `runs/release_1.1.rst` and `runs/release_1.0.rst`.

## Status

Closed: the specification (`doc/`), the reference model and its cases, the RTL at `LANES = 1`
with the first-bad-pivot field and the STALLED flag, the self-checking main bench (the locked
bench of release 1.6, twelve runs, all passing in both simulators), a port-level bench of five
runs for what the main bench does not reach (`tests/top/`), constraints for both modes, and a flow that
takes the block from RTL through placement with spares, clock tree, routing, an ECO round, fill
and GDS with no router violation, which `make` rebuilds from committed files. The project's own
checks all pass (`scripts/README.rst`), and so do the unit benches of the lane, the junction unit
and the control units, and the two-lane bench (`tools/unit/run_lanes2.sh`). The hand-off views
(`make views`) are built from the release layout and compared with it, the spare list is in
`doc/spares.csv` and in the views, the clock report includes the SRAM gates, and
`doc/integration.rst` tells the chip team how to place and time the block, what 1.7 changes and
how a metal-only change uses the spares. CI (`bash .ci/run`) runs the bench, coverage and mutation
checks, the flow to the final layout, the checks of the routed database, equivalence of the final
netlist with the RTL, the early sign-off on the DEF after the clock tree, the floorplan check with
the spares and its test on damaged copies, the control unit bench, the port-level bench in both
simulators, and the two-lane bench. From a clean clone of 3c26420 with an empty HOME it passed in 23 minutes (1,350 s),
with the final DEF byte-identical to the release clone's.

Closed in 1.7:

- The answer to a command taken after a fabric reset and a core reset a few nanoseconds apart
  (9c06442). A clear of either FIFO now ends only on its own acknowledge: `clearing_ready` answers
  a request alone, the writer raises a request only once it sees `clearing_ready` low, a reset of
  the reader that still sees the previous `clear_ack` waits for it to fall, and `clear_hold`
  closes the writer from that reset on. The parser takes no command beat while the status writer
  is closed. The port-level bench's new run, reset_pairs, plays 200 pairs of resets in each order
  at the seven clock pairs of clock_ratios, with a malformed header from the first fabric edge
  after the later pin, and requires its PACKET_ERROR with [47] and [46] and nothing dropped. On
  the RTL of 7c4dc9c it fails in both simulators (13 of 200 fabric-first cases at the rated
  clocks, 55 to 131 at slower fabric clocks, and 19 and 9 core-first cases at `core_clk` 2,000 and
  5,003 ps, where headers were lost or stale words replayed); on the mended RTL all 2,800 cases
  pass. The clock_ratios sweep no longer accepts dropped packets after the pulse (it fails 3, 40
  and 141 of 301 cases on 7c4dc9c and none now).
- The reset tables keep their figures (control unit bench, LANES 1 and 2, both simulators). A
  fabric reset that falls within about three fabric cycles after the status FIFO reopened starts
  its clear later; `doc/interface.rst` gives the edges (F'), and the control unit bench checks them
  in 200 cases a run (it fails 61 of 200 on the control units of 7c4dc9c).
- The outline is sized for 9% of repair growth (routed utilization was 64.2% with 6%), and the rows
  left over the SRAM banks are cut back, so no register is placed out of reach of the spares
  (`runs/layout_1.7.rst`).

Closed in 1.6:

- `cmd_in` after a core reset at any clock ratio: `u_cmd_reset_sync` takes the core
  synchronizer's output, and `clear_wait` is set by the writer's own reset alone (4bc4984). The
  reader clears from its first edge in reset until at least one edge after its release, so the
  writer sees the clear no later than the edge at which its copy releases. The port-level bench's
  new run, clock_ratios, plays core resets alone, short pulses with a streaming host and a fabric
  reset followed by a swept core pulse at seven clock pairs (`core_clk` 709 ps with `fab_clk` 1,000
  to 5,003 ps, and `fab_clk` 1,000 ps with `core_clk` 2,000 and 5,003 ps). On the RTL before the
  mend (eef8f90) it fails in both simulators, with `cmd_in_ready` low for good after 16 of 224 core
  resets alone and 106 of 2,107 sweep cases at `fab_clk` 2,000 to 5,003 ps; it passes after. The
  reset figures at the rated clocks are unchanged (control unit bench, LANES 1 and 2).
- The status writer's wait after its own reset, the clear request and the acknowledge were checked
  for the same assumption: each ends at any ratio, because the reader holds `clearing` until it
  sees the request fall, which the writer drops only after its own release (`doc/plan.rst`,
  Resets).
- The main bench is the locked bench of release 1.6 (eef8f90). It passes all twelve runs, and
  with it alone the release run counts 26 of 30 mutants, the bypass mutant of `u_cmd_reset_sync`
  among those caught.
- The new reset crossing (`u_core_reset_sync` into `u_cmd_reset_sync`) is listed in
  `signoff/bts_common.toml`, and the crossing comment in `constraints/func.sdc` names it.

Closed in 1.5:

- STEP_START in the `step_start` cycle: the parser counts the step as running from that cycle, in
  both the BUSY refusal and the start of a walk (7acf933). The control unit bench (a second
  STEP_START 1 to 12 fabric edges behind, at `LANES` 1 and 2) and the port-level bench fail on the
  RTL before the mend and pass after.
- [46] across a core reset: `flag_fab` has no reset, is set by every fabric reset and cleared only
  by a packet that carried it (d63a38b). Both benches check a fabric reset that has ended before a
  core reset.
- `cmd_in` under a core reset: `u_cmd_reset_sync` on `fab_clk` closes the command FIFO writer as
  the pin falls, and a flop keeps it closed until the writer sees the clear (0fa4ec0). No beat is
  taken from the fall until the parser is out of reset, checked at every fabric edge in both
  benches; the reset figures in `doc/interface.rst` and `doc/control.rst` are the control unit
  bench's over 300 resets a case at random phases.
- Hand-off SDC: `bts_<mode>_<corner>.sdc`, written from the final layout at each corner with every
  budget's literal `-reference_pin` (the register that sign-off's own reading picks at that corner,
  equal at all six), propagated clocks and the exceptions. `make views` reads each file alone in a
  bare `sta` session and fails on an error, a port without its budget, a missing exception or a
  port slack off sign-off's by more than 0.5 ps (24 of 24 checks; `make views_test` 23 of 23).
- The specification's points on reset figures, `sts_out` under a core reset, junction beats at the
  port, the STALLED example, clock periods and the dense solve (1,111 cycles, built) are stated as
  the block behaves.
- Leaf clusters of the clock tree are bounded at 16 sinks: with the tree builder's own choice the
  folded RTL closed at +1.0 ps, because the link's port registers stood 82 ps before the mean
  clock arrival (`runs/layout_1.5.rst`).

Open or weak, and written down:

- The release run fails `mutants`: the locked main bench alone catches 25 of 30 mutants (83.3%,
  the bar is 85%). The new survivor (number 23) holds `sts_closed` at 0 in the parser's wait for
  the status writer. reset_pairs catches it, and `make signoff`, which counts the port-level bench,
  passes, but a release counts the design's own bench alone, which here is the locked bench. In
  its runs the case never arises after the parser leaves reset. An assertion of the rule bound in
  from a second bench file is refused by sign-off's `design` check (the bench may not reach inside
  the design), an assertion in the RTL would not be in the netlist that the mutant runs simulate,
  and the locked bench fails at other clock periods and some stall seeds without any mutant
  (`runs/release_1.7.rst`). 1.7 is therefore not signed off at the release bars.
- Setup at SS is +2.5 ps, on the link input `asm_in_data[205]` into `u_asm_in.pin_data[205]`
  (+15.6 ps in 1.6). It meets the bar of zero on top of the 21 ps setup uncertainty and was not
  repaired further; the flow's final stage read -5.8 ps on an earlier layout of the same RTL, from
  another reference register (`runs/layout_1.7.rst`).
- `REPAIR_GROWTH` of 9% rests on two layouts (10.7% and 12.5% of growth). A layout that needs much
  more repair than these would again exceed 64% routed utilization.
- The edges F', C, E and R of a fabric reset soon after an earlier clear are checked at the rated
  clocks in the control unit bench only. reset_pairs checks at the ports, at seven clock pairs,
  that the answer after such pairs of resets comes, not the edges.
- clock_ratios finds no hang of the 1.5 RTL at `fab_clk` 1,600 ps, where the window is narrow
  and its seeded resets miss it, its fabric reset always starts at the same phase in the sweep
  (reset_pairs plays random phases), and outside the rated clocks it bounds the reopening of
  `cmd_in` rather than comparing it with edge figures (`tests/top/README.rst`).
- The control unit bench copies the top level's reset synchronizers and their wiring, so a change
  to that wiring must be made there as well.
- After a core reset pulse that falls and rises between two fabric edges, `cmd_in_ready` can come
  back at fabric edge 9 after the rise, since the FIFO clear runs from the fall; the interface
  gives 4 to 9 for a core reset of under 4 core cycles.
- Under a core reset alone, `sts_out` goes on offering beats already in the status FIFO for 2 to 3
  fabric cycles, as the interface states. A packet can be cut after beat 0.
- The delivered SDC names one reference register per corner; a file read at another corner than
  its own counts the budgets off that corner's mean. The views step reads the constraints through
  the sign-off installation to make the files, which themselves need nothing. In shift, the
  reading leaves `g_lane[0].u_lane.rst_q` unconstrained, as sign-off's own reading does. The
  extraction for the reference pick sets the kit's via resistances, which stop at V8, so a layout
  routed on M8 or M9 would extract differently from sign-off.
- The flow's stages count the port budgets from other reference registers than sign-off: on the
  1.7 layout the router's session reads +2.6 ps of setup at SS, the final stage +2.7 ps and
  sign-off +2.5 ps. The repair keeps 10 ps of setup margin for that, but its ECO round found no
  step that gained enough on the link's input paths.
- A change of the size of 1.2 cannot be made in metal alone: near any register the spares hold
  about three multiplexers or a dozen simple gates and three flops (`doc/plan.rst`, Spare cells).
  The spares are R-threshold cells of one size, and they serve no function of the present logic.
- The worst setup and hold paths are the assembly link's ports: their registers hang on the
  ungated root tree, whose delay scales differently between corners than the lane's gated tree,
  so the window for their input paths is narrow (`runs/layout_1.3.rst`, `runs/layout_1.5.rst`).
- The repair after routing adds about 1,700 hold buffers in a round when the worst hold is just
  under the flow's 5 ps margin, most of them on scan inputs, and the first layout of 1.7 took two
  rounds (1,725 and 1,315).
- Four mutants of the main draw and one control mutant survive every bench run. `tb/README.rst`
  says why no port-level test reaches them.
- The junction equation couples only to the outlet cells of incoming pipes (review case R2-3),
  which the linearization engine must respect.
- Synthesis left about 2,500 enabled registers ungated, and the FMAs and the reciprocal compute on
  every cycle (`runs/power_1.1.rst`).
- The subnormal pivots reach the reciprocal as zero, so they test no path of their own.
- The equivalence checker ends a real difference as "no answer" (exit 2) rather than a
  counterexample; the check fails either way (`tools/equiv/README.rst`).
- The scan shift check covers shift only, not capture, at-speed paths or fault coverage. 36 flops
  are not scanned (crossing synchronizers' first stages, reset synchronizers, two port flops with an
  asynchronous clear), nor are the 90 spare flops.
- Equivalence is proved with `scan_en` and `test_mode` at 0, scan outputs aside.
- The SRAM views of the kit are abstract, with a typical corner only, so every figure that rests on
  them (macro timing, power, IR drop) is an estimate.
- Only `LANES = 1` is built; the two-lane bench runs the RTL at `LANES = 2` in simulation only.
- The benchmark's solve time leaves 35 cycles of margin.
- 1.4 (ca35a3e) remains as released: its `equiv` reference was the 1.3 synthesis with the
  change's cones patched in, and the own equivalence run on its ECO netlist gave no answer
  (`runs/release_1.4.rst`).

No limit of `signoff/bts.limits.toml` (the specification's, locked) was found to misstate the
requirements, and `signoff/pending` is empty.

## Building and testing

Tools: the `signoff` command (the project's sign-off, installed on the build machine), and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with the ASAP7
platform of the OpenROAD flow scripts. `build/` is a link to a scratch disk, made by hand.

| command | what it does |
|---| --- |---|
| `bash .ci/run` | the test command (`make ci`): sign-off's lock, design, bench, coverage and mutation checks, the flow to the final layout, the routed-database checks, equivalence, the early sign-off on the DEF after the clock tree, the floorplan check with its damage test, the control unit bench, the port-level bench and the two-lane bench |
| `make place`, `make route`, `make eco`, `make final` | the flow up to a stage; each stage is redone when its inputs' content changes |
| `make layout_checks`, `make equiv` | the routed-database checks and the equivalence of the final netlist with the RTL |
| `make check`, `make check_test` | the floorplan check (spares included) on the routed DEF, and the same on damaged copies |
| `make checks` | the project's own checks on the final layout (`scripts/README.rst`) |
| `make views` | hand-off views (GDS, LEF, Liberty and SDC by mode and corner, netlist, SPEF, spare list), each compared with the final layout, and each SDC read alone in a bare timer session; `make views_test` shows each comparison failing on a damaged view |
| `make spare_list` | the spare list from the final DEF (`doc/spares.csv` is its committed copy) |
| `make clock_report` | clock insertion delay, skew and port-register arrival at each corner |
| `make clone_list` | the clone list's figures, from the placement and a placement with the clones merged |
| `make signoff` | the own checks and the whole sign-off command on the final layout; `SIGNOFF_FLAGS=--record` records the figures |
| `signoff run signoff/bts.toml --release` | the release bars, after `make signoff` with `signoff/pending` empty |
| `python3 scripts/power_breakdown.py build/signoff/bts build/final/bts.v` | the workload power of a sign-off run by part and unit |
| `tests/unit/run_lane.sh`, `tests/unit/run_junction.sh`, `tools/unit/run_ctrl.sh`, `tools/unit/run_lanes2.sh` | the unit benches and the two-lane bench |
| `tb/run.sh`, `tests/top/run.sh` | every run of the main bench, and of the port-level bench, in both simulators |
| `python3 model/test_model.py` | the model's own checks |
| `python3 scripts/eco_cells.py` | what an ECO added, and what a metal-only version would need (`runs/spare_plan.rst`) |

Earlier releases are rebuilt at their commits: `git checkout bbe5f32` (1.0), `fdf9e1e` (1.1) or
`54ec7b1` (1.3) and `make signoff`; for 1.2, `git checkout cf1250d`, `make pivot_eco` and
`signoff run signoff/bts_eco.toml`; for 1.4, `git checkout ca35a3e` and `make signoff`, which
builds the 1.3 layout, the ECO on it (`make stall_eco`) and runs both configurations
(`signoff/bts.toml`, `signoff/bts_stall.toml`). Views of the 1.4 database at that commit: `make
views VIEW_STEP=stall_eco VIEW_DIR=build/stall_eco/views`, and `make stall_eco_clock_report`.

## Layout of the repository

| folder | contents |
|---| --- |---|
| `doc/` | specification (`plan.rst`), interface, units, integration notes, ECO guide, design review, clone and spare lists |
| `rtl/` | the RTL, one module a file (`files.f` gives the order) |
| `model/` | the bit-exact model, case generator, lane schedule compiler, junction list schedule |
| `tb/`, `tests/` | the main top-level bench, the port-level bench (`tests/top/`), unit benches, the two-lane bench and the cases |
| `constraints/` | SDC for the `func` and `shift` modes, as sign-off reads them (the views carry SDC written from them) |
| `flow/` | the layout scripts and their settings, the spare cells among them |
| `eco/` | what a later ECO uses: the netlist patch by function, the ECO layout script, the frozen table's writer, and the scripts, patches and sign-off files of the 1.4 metal-only ECO, which run at ca35a3e |
| `tools/` | everything that names the tools: make include, synthesis script, hooks, versions |
| `scripts/` | own checks for targets that sign-off doesn't measure |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `runs/` | the run table and records |
