#!/usr/bin/env bash
# Faults in the STALLED logic, each of which must fail a bench run (usage in tb/README.rst)
set -u
tree=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?usage: stall_mutants.sh WORKDIR [--sim-only|--verilator-only]}
mode=${2:---sim-only}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# name, file, text, replacement (\n for a line break)
mutants=(
  "no_beat_sent|bts_asm_out.v|else if (valid_seen & !beat_sent)|else if (valid_seen)"
  "clear_on_rst_only|bts_asm_out.v|if (restart)\n      stalled <= 1'b0;|if (rst)\n      stalled <= 1'b0;"
  "never_cleared|bts_asm_out.v|if (restart)\n      stalled <= 1'b0;\n    else if|if"
  "snap_without_done_load|bts_config.v|snap_stalled <= done_load & flag_stalled;|snap_stalled <= flag_stalled;"
  "live_flag_in_beat|bts_config.v|snap_nonfinite, snap_stalled, 21'd0|snap_nonfinite, flag_stalled, 21'd0"
  "valid_seen_with_ready|bts_asm_out.v|valid_seen <= main_valid;|valid_seen <= main_valid & asm_out_ready;"
  "set_without_valid|bts_asm_out.v|else if (valid_seen & !beat_sent)|else if (!beat_sent)"
  "flag_in_bit_36|bts_config.v|snap_stalled, 21'd0|1'b0, snap_stalled, 20'd0"
)

survivors=0
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file text replacement <<< "$entry"
  copy="$work/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$tree/rtl" "$copy/rtl"

  # plant it where the text occurs, which must be exactly once
  if ! python3 - "$copy/rtl/$file" "$text" "$replacement" <<'PY'
import sys
path, text, replacement = sys.argv[1], sys.argv[2].replace("\\n", "\n"), sys.argv[3].replace("\\n", "\n")
source = open(path).read()
if source.count(text) != 1:
    sys.exit("%s: %d matches for %r" % (path, source.count(text), text))
open(path, "w").write(source.replace(text, replacement))
PY
  then
    echo "$name: not planted"
    survivors=$((survivors + 1))
    continue
  fi
  sed "s:^$tree/rtl/:$copy/rtl/:" "$tree/rtl/files.f" > "$copy/files.f"

  BENCH_BUILD="$copy/bench" BENCH_RTL="$copy/files.f" DESIGN_JSON="$tree/design.json" \
    "$tree/tb/run.sh" "$mode" > "$copy/bench.log" 2>&1
  killers=$(awk '$1 ~ /^test=/ && / FAIL/ {print $1}' "$copy/bench.log" | tr '\n' ' ')
  if [ -n "$killers" ]; then
    echo "$name: killed by $killers"
  else
    echo "$name: SURVIVED"
    survivors=$((survivors + 1))
  fi
done

if [ "$survivors" -ne 0 ]; then
  echo "$survivors faults not caught"
  exit 1
fi
echo "every fault caught"
