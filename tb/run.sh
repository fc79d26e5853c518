#!/usr/bin/env bash
# Top-level bench in the four-state simulator and in Verilator (usage in tb/README.rst)

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
threads=${BENCH_THREADS:-2}
design=${DESIGN_JSON:-design.json}
rtl_list=${BENCH_RTL:-rtl/files.f}

do_sim=1
do_verilator=1
case "${1:-}" in
  --sim-only) do_verilator=0; shift ;;
  --verilator-only) do_sim=0; shift ;;
esac

fail() {
  echo "run.sh: $*" >&2
  exit 1
}

# Bench description
[ -f "$design" ] || fail "$design not found"
[ -f "$rtl_list" ] || fail "$rtl_list not found"
mapfile -t bench < <(python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design.get("bench") or {}
clocks = design.get("clocks") or []
print(bench.get("top", ""))
print(clocks[0]["period_ns"] if clocks else "")
print(" ".join(bench.get("files", [])))
print(bench.get("timescale", "1ns/1ps"))
for plusargs in bench.get("plusargs", []):
    print(plusargs)
EOF
)
top=${bench[0]:-}
period=${bench[1]:-}
bench_files=${bench[2]:-}
timescale=${bench[3]:-}
[ -n "$top" ] && [ -n "$bench_files" ] || fail "$design has no bench top or files"
[ -n "$period" ] || fail "$design gives no clock period"

if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("${bench[@]:4}")
fi
[ ${#runs[@]} -gt 0 ] || fail "no runs to play"

# Sources: the RTL, the models of the kit cells it instantiates, the bench
mkdir -p "$build"
sources="$build/sources.f"
{
  grep -v '^\s*\(#\|//\|$\)' "$rtl_list"
  ls tb/models/*.v 2>/dev/null
  for file in $bench_files; do
    echo "$file"
  done
} > "$sources"
while read -r file; do
  [ -f "$file" ] || fail "source $file not found"
done < "$sources"

# A run passes when the process ends cleanly, BENCH FAIL never appears and the bench's verdict is
# BENCH PASS. Simulators print their own closing lines after it, so the verdict is the last line
# that starts with BENCH.
judge() {
  local log=$1
  local status=$2
  local last
  last=$(grep '^BENCH ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo pass
  else
    echo FAIL
  fi
}

run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

failures=0
declare -A verdict

if [ "$do_sim" -eq 1 ]; then
  simulate=${SIMULATE:-$(make -s -f tools/tools.mk --eval 'print-simulate: ; @echo $(SIMULATE)' print-simulate 2>/dev/null)}
  if [ -z "$simulate" ]; then
    echo "run.sh: no SIMULATE command in tools/tools.mk, every simulator run fails" >&2
    for run in "${runs[@]}"; do
      verdict["sim $run"]="FAIL (no simulator)"
      failures=$((failures + 1))
    done
  else
    for run in "${runs[@]}"; do
      name=$(run_name "$run")
      log="$build/sim_$name.log"
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      $simulate $(cat "$sources") --top "$top" $run +period_ns="$period" > "$log" 2>&1
      status=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      result=$(judge "$log" "$status")
      [ "$result" = pass ] || failures=$((failures + 1))
      verdict["sim $run"]=$(printf '%s %6.1f s' "$result" "$seconds")
    done
  fi
fi

if [ "$do_verilator" -eq 1 ]; then
  if ! verilator --binary --timing -Wno-fatal --timescale "$timescale" --top-module "$top" \
       -j "$threads" --Mdir "$build/verilator" -o "$top" -f "$sources" > "$build/verilator_build.log" 2>&1; then
    echo "run.sh: Verilator build failed, see $build/verilator_build.log" >&2
    for run in "${runs[@]}"; do
      verdict["verilator $run"]="FAIL (build)"
      failures=$((failures + 1))
    done
  else
    for run in "${runs[@]}"; do
      name=$(run_name "$run")
      log="$build/verilator_$name.log"
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      "$build/verilator/$top" $run +period_ns="$period" > "$log" 2>&1
      status=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      result=$(judge "$log" "$status")
      [ "$result" = pass ] || failures=$((failures + 1))
      verdict["verilator $run"]=$(printf '%s %6.1f s' "$result" "$seconds")
    done
  fi
fi

# Summary
printf '%-26s %-20s %-20s\n' run simulator verilator
for run in "${runs[@]}"; do
  printf '%-26s %-20s %-20s\n' "$(run_name "$run")" "${verdict["sim $run"]:--}" "${verdict["verilator $run"]:--}"
done
grep -h '^FIGURE' "$build"/*_test=workload*.log 2>/dev/null | sort -u
echo "logs in $build"
if [ "$failures" -ne 0 ]; then
  echo "$failures runs failed"
  exit 1
fi
echo "all runs passed"
