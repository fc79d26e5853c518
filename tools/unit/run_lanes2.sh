#!/bin/sh
# Two-lane bench of the top (tests/unit/lanes2_tb.sv, bts with LANES = 2): each STEP_DONE reports
# its own step only (review row E-8), in the four-state simulator and, with LANES2_VERILATOR=1,
# in Verilator too.
# Usage: tools/unit/run_lanes2.sh [BUILD_DIR]   (run from the repository root)
# LANES2_RTL=DIR takes the RTL from DIR in place of rtl/ (same file names as rtl/files.f).
# The case in tests/cases/lanes2 must be what tests/unit/gen_lanes2.py writes now.
set -e

build=${1:-build/unit/lanes2}
case $build in
  /*) ;;
  *) build=$(pwd)/$build ;;
esac

unit=${LANES2_RTL:-rtl}
rtl=$(sed -e 's|//.*||' -e 's|#.*||' -e "s|^rtl/|$unit/|" rtl/files.f)
rtl="$rtl tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
     tb/models/AO22x1_ASAP7_75t_R.v tb/models/INVx1_ASAP7_75t_R.v"
bench=tests/unit/lanes2_tb.sv
cases=tests/cases/lanes2

for file in $rtl $bench tests/unit/gen_lanes2.py; do
  if [ ! -f "$file" ]; then
    echo "lanes2 bench: FAIL ($file not found)"
    exit 1
  fi
done

mkdir -p "$build"
status=0

passed() {
  tail -n 5 "$1" | grep -q "^BENCH PASS" && ! grep -q "^BENCH FAIL" "$1"
}

# the case files must be the generator's output
if python3 tests/unit/gen_lanes2.py "$build/case" > "$build/gen.log" 2>&1 \
   && diff -r -q "$build/case" "$cases" > /dev/null; then
  echo "case $cases up to date: pass"
else
  echo "case $cases up to date: FAIL (run python3 tests/unit/gen_lanes2.py, see $build/gen.log)"
  status=1
fi

# Four-state simulator, as tools/tools.mk names it
simulate=${SIMULATE:-$(make -s -f tools/tools.mk --eval 'print-simulate: ; @echo $(SIMULATE)' print-simulate)}
if [ -z "$simulate" ]; then
  echo "simulator: FAIL (no SIMULATE command in tools/tools.mk)"
  exit 1
fi

log="$build/sim.log"
start=$(date +%s.%N)
if $simulate $rtl $bench --top lanes2_tb +cases=$cases > "$log" 2>&1 && passed "$log"; then
  verdict=pass
else
  verdict=FAIL
  status=1
fi
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -E "ERROR|^[0-9]+ passed" "$log" | head -n 20 || true
printf 'simulator LANES=2 (%s): %s, %.1f s (see %s)\n' "$unit" "$verdict" "$seconds" "$log"

# Verilator, two-state
if [ "${LANES2_VERILATOR:-0}" = 1 ]; then
  obj="$build/obj"
  rm -rf "$obj"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lanes2_tb \
       -Mdir "$obj" -o lanes2_tb $rtl $bench > "$build/verilator_build.log" 2>&1; then
    echo "verilator build: FAIL (see $build/verilator_build.log)"
    status=1
  else
    log="$build/verilator.log"
    if "$obj/lanes2_tb" +cases=$cases > "$log" 2>&1 && passed "$log"; then
      echo "verilator LANES=2 ($unit): pass"
    else
      grep -E "ERROR|^[0-9]+ passed" "$log" | head -n 20 || true
      echo "verilator LANES=2 ($unit): FAIL (see $log)"
      status=1
    fi
  fi
fi

exit $status
