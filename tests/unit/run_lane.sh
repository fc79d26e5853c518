#!/bin/sh
# Unit testbench of the sweep lane, in the four-state simulator and in Verilator.
# Usage: tests/unit/run_lane.sh [BUILD_DIR] [CASE[:STEP]...]   (run from the repository root)
# Each case is a network of model/gen_cases.py (its first step unless STEP is given); the lane
# model writes its vectors into BUILD_DIR. small:1 has a pipe from one junction to another, so the
# back sweep's first row reads y of both.
# Two made-up junction systems run the dense solve alone, one of them with special values.
# LANE_RTL=DIR takes the lane's own files from DIR in place of rtl/.
set -e

build=${1:-build/unit/lane}
shift || true
cases=${*:-workload uneven special irregular small:1}
case $build in
  /*) ;;
  *) build=$(pwd)/$build ;;
esac

unit=${LANE_RTL:-rtl}
rtl="$unit/bts_lane.v $unit/bts_lane_sched.v $unit/bts_lane_rom_fwd.v $unit/bts_lane_rom_back.v
     $unit/bts_lane_rom_schur0.v $unit/bts_lane_rom_schur1.v $unit/bts_lane_rom_schur2.v $unit/bts_lane_regs.v
     $unit/bts_lane_operand.v $unit/bts_lane_mem.v $unit/bts_lane_out.v $unit/bts_lane_schur.v
     $unit/bts_lane_dense.v $unit/bts_lane_dense_rom.v rtl/bts_fma.v rtl/bts_rcp.v
     rtl/bts_sram_256x128.v tb/models/fakeram_256x128.v rtl/bts_clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v"
bench=tests/unit/lane_tb.sv

for file in $rtl $bench model/lane_sim.py; do
  if [ ! -f "$file" ]; then
    echo "lane bench: FAIL ($file not found)"
    exit 1
  fi
done

mkdir -p "$build"
status=0

# the generated ROMs and the RTL's sizes must match the schedule compiler
if ! python3 model/lane_compiler.py --out "$build/roms" > "$build/compiler.log" 2>&1; then
  echo "schedule compiler: FAIL (see $build/compiler.log)"
  exit 1
fi
for rom in "$build"/roms/*.v; do
  if ! cmp -s "$rom" "$unit/$(basename "$rom")"; then
    echo "$unit/$(basename "$rom"): FAIL (differs from the compiler's output)"
    status=1
  fi
done
python3 model/lane_compiler.py --parameters | while read -r name value; do
  if ! grep -q "localparam $name = $value;" "$unit/bts_lane.v" "$unit/bts_lane_dense.v"; then
    echo "$unit/bts_lane.v, $unit/bts_lane_dense.v: FAIL ($name is not $value)"
    exit 1
  fi
done || status=1

passed() {
  tail -n 5 "$1" | grep -q "^BENCH PASS" && ! grep -q "^BENCH FAIL\|^BENCH ERROR" "$1"
}

# vectors from the lane model
for name in $cases; do
  case $name in
    *:*) step=${name#*:} ;;
    *) step=0 ;;
  esac
  if ! python3 model/lane_sim.py "${name%%:*}" --step "$step" --vectors "$build/$name" > "$build/vectors_$name.log" 2>&1; then
    echo "vectors $name: FAIL (see $build/vectors_$name.log)"
    exit 1
  fi
done

dense_systems="2 3 10 5"
for seed in $dense_systems; do
  if ! python3 model/lane_sim.py --dense-vectors "$build/dense$seed" --seed "$seed" > "$build/vectors_dense$seed.log" 2>&1; then
    echo "vectors dense$seed: FAIL (see $build/vectors_dense$seed.log)"
    exit 1
  fi
done

# four-state simulator, as tools/tools.mk names it
simulate=${SIMULATE:-$(make -s -f tools/tools.mk --eval 'print-simulate: ; @echo $(SIMULATE)' print-simulate)}
if [ -z "$simulate" ]; then
  echo "simulator: FAIL (no SIMULATE command in tools/tools.mk)"
  exit 1
fi
for name in $cases; do
  log="$build/sim_$name.log"
  if $simulate $rtl $bench --top lane_tb +vectors="$build/$name" > "$log" 2>&1 && passed "$log"; then
    echo "simulator $name: pass ($(grep '^forward sweep' "$log"); $(grep '^dense solve' "$log"); $(grep '^back sweep' "$log"))"
  else
    echo "simulator $name: FAIL (see $log)"
    status=1
  fi
done

for seed in $dense_systems; do
  log="$build/sim_dense$seed.log"
  if $simulate $rtl $bench --top lane_tb +vectors="$build/dense$seed" +dense_only > "$log" 2>&1 && passed "$log"; then
    echo "simulator dense$seed: pass ($(grep '^dense solve' "$log"))"
  else
    echo "simulator dense$seed: FAIL (see $log)"
    status=1
  fi
done

# Verilator, two-state
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module lane_tb \
     -Mdir "$build/obj" -o lane_tb $rtl $bench > "$build/verilator_build.log" 2>&1; then
  echo "verilator build: FAIL (see $build/verilator_build.log)"
  exit 1
fi
for name in $cases; do
  log="$build/verilator_$name.log"
  if "$build/obj/lane_tb" +vectors="$build/$name" > "$log" 2>&1 && passed "$log"; then
    echo "verilator $name: pass ($(grep '^forward sweep' "$log"); $(grep '^dense solve' "$log"); $(grep '^back sweep' "$log"))"
  else
    echo "verilator $name: FAIL (see $log)"
    status=1
  fi
done

for seed in $dense_systems; do
  log="$build/verilator_dense$seed.log"
  if "$build/obj/lane_tb" +vectors="$build/dense$seed" +dense_only > "$log" 2>&1 && passed "$log"; then
    echo "verilator dense$seed: pass ($(grep '^dense solve' "$log"))"
  else
    echo "verilator dense$seed: FAIL (see $log)"
    status=1
  fi
done

exit $status
