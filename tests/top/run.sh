#!/usr/bin/env bash
# Port-level testbench in the four-state simulator and in Verilator (usage in tests/top/README.rst)

set -u
cd "$(dirname "$0")/../.."

build=${PORTS_BUILD:-build/ports}
threads=${PORTS_THREADS:-2}
config=${SIGNOFF_CONFIG:-signoff/bts.toml}
rtl_list=${PORTS_RTL:-rtl/files.f}
top=bts_ports_tb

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

# Bench entry of the sign-off configuration, and the core clock period
[ -f "$config" ] || fail "$config not found"
[ -f design.json ] || fail "design.json not found"
[ -f "$rtl_list" ] || fail "$rtl_list not found"
mapfile -t bench < <(python3 - "$config" "$top" <<'EOF'
import json, sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
benches = [b for b in config.get("extra_bench", []) if b.get("top") == sys.argv[2]]
clocks = json.load(open("design.json")).get("clocks") or []
if len(benches) != 1 or not clocks:
    sys.exit(0)
print(clocks[0]["period_ns"])
print(" ".join(benches[0].get("files", [])))
print(benches[0].get("timescale", "1ns/1ps"))
for plusargs in benches[0].get("plusargs", []):
    print(plusargs)
EOF
)
[ ${#bench[@]} -ge 4 ] || fail "$config has no extra_bench entry for $top with runs, or design.json no clock"
period=${bench[0]}
bench_files=${bench[1]}
timescale=${bench[2]}

if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("${bench[@]:3}")
fi

# Sources: the RTL, the models of the kit cells it instantiates, the bench
mkdir -p "$build"
sources="$build/sources.f"
{
  grep -v '^\s*\(#\|//\|$\)' "$rtl_list"
  ls tb/models/*.v
  for file in $bench_files; do
    echo "$file"
  done
} > "$sources"
while read -r file; do
  [ -f "$file" ] || fail "source $file not found"
done < "$sources"

# The verdict is the last line that starts with BENCH, since simulators print their own lines after it
judge() {
  local last
  last=$(grep '^BENCH ' "$1" | tail -n 1)
  if [ "$2" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$1"; then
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
  [ -n "$simulate" ] || fail "no SIMULATE command in tools/tools.mk"
  for run in "${runs[@]}"; do
    log="$build/sim_$(run_name "$run").log"
    # shellcheck disable=SC2086
    $simulate $(cat "$sources") --top "$top" $run +period_ns="$period" > "$log" 2>&1
    result=$(judge "$log" $?)
    [ "$result" = pass ] || failures=$((failures + 1))
    verdict["sim $run"]=$result
  done
fi

if [ "$do_verilator" -eq 1 ]; then
  if verilator --binary --timing -Wno-fatal --timescale "$timescale" --top-module "$top" \
       -j "$threads" --Mdir "$build/verilator" -o "$top" -f "$sources" > "$build/verilator_build.log" 2>&1; then
    for run in "${runs[@]}"; do
      log="$build/verilator_$(run_name "$run").log"
      # shellcheck disable=SC2086
      "$build/verilator/$top" $run +period_ns="$period" > "$log" 2>&1
      result=$(judge "$log" $?)
      [ "$result" = pass ] || failures=$((failures + 1))
      verdict["verilator $run"]=$result
    done
  else
    echo "run.sh: Verilator build failed, see $build/verilator_build.log" >&2
    for run in "${runs[@]}"; do
      verdict["verilator $run"]="FAIL (build)"
      failures=$((failures + 1))
    done
  fi
fi

# Summary
printf '%-24s %-12s %-12s\n' run simulator verilator
for run in "${runs[@]}"; do
  printf '%-24s %-12s %-12s\n' "$(run_name "$run")" "${verdict["sim $run"]:--}" "${verdict["verilator $run"]:--}"
done
echo "logs in $build"
if [ "$failures" -ne 0 ]; then
  echo "$failures runs failed"
  exit 1
fi
echo "all runs passed"
