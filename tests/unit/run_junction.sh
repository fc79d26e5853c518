#!/bin/sh
# Unit testbench of the junction unit, in the four-state simulator and in Verilator.
# Usage: tests/unit/run_junction.sh [BUILD_DIR] [SEED...]   (run from the repository root)
# JUNCTION_RTL=DIR takes the unit's own files from DIR in place of rtl/.
set -e

build=${1:-build/unit/junction}
shift || true
seeds=${*:-1 2}
case $build in
  /*) ;;
  *) build=$(pwd)/$build ;;
esac

unit=${JUNCTION_RTL:-rtl}
rtl="$unit/bts_junction.v $unit/bts_junction_load.v $unit/bts_junction_exchange.v
     $unit/bts_junction_copy.v rtl/bts_sram_256x64.v tb/models/fakeram_256x64.v
     rtl/bts_clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v"
bench=tests/unit/junction_tb.sv

for file in $rtl $bench; do
  if [ ! -f "$file" ]; then
    echo "junction bench: FAIL ($file not found)"
    exit 1
  fi
done

mkdir -p "$build"
status=0

passed() {
  tail -n 5 "$1" | grep -q "^BENCH PASS" && ! grep -q "^BENCH FAIL\|^BENCH ERROR" "$1"
}

# four-state simulator, as tools/tools.mk names it
simulate=${SIMULATE:-$(make -s -f tools/tools.mk --eval 'print-simulate: ; @echo $(SIMULATE)' print-simulate)}
if [ -z "$simulate" ]; then
  echo "simulator: FAIL (no SIMULATE command in tools/tools.mk)"
  exit 1
fi
for seed in $seeds; do
  log="$build/sim_seed$seed.log"
  if $simulate $rtl $bench --top junction_tb +seed=$seed > "$log" 2>&1 && passed "$log"; then
    echo "simulator seed $seed: pass"
  else
    echo "simulator seed $seed: FAIL (see $log)"
    status=1
  fi
done

# Verilator, two-state
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module junction_tb \
     -Mdir "$build/obj" -o junction_tb $rtl $bench > "$build/verilator_build.log" 2>&1; then
  echo "verilator build: FAIL (see $build/verilator_build.log)"
  exit 1
fi
for seed in $seeds; do
  log="$build/verilator_seed$seed.log"
  if "$build/obj/junction_tb" +seed=$seed > "$log" 2>&1 && passed "$log"; then
    echo "verilator seed $seed: pass"
  else
    echo "verilator seed $seed: FAIL (see $log)"
    status=1
  fi
done

# cycle counts of the benchmark network
grep "^step benchmark\|^step eight-pipes" "$build/verilator_seed$(echo $seeds | cut -d' ' -f1).log" || true

exit $status
