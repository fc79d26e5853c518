#!/bin/bash
# Equivalence of two netlists of bts, register by register, in eqcheck
# Usage: tools/equiv/same_netlist.sh GOLDEN CANDIDATE [WORKDIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd -P)
passed=0
trap '[ "$passed" -eq 1 ] && echo "EQUIV PASS" || echo "EQUIV FAIL"' EXIT

golden=${1:?usage: same_netlist.sh GOLDEN CANDIDATE [WORKDIR]}
candidate=${2:?usage: same_netlist.sh GOLDEN CANDIDATE [WORKDIR]}
for netlist in "$golden" "$candidate"; do
    if [ ! -s "$netlist" ]; then
        echo "equiv: no netlist at $netlist"
        exit 1
    fi
done

# The checker refuses paths through a link and inputs in its own folder, so
# both netlists are copied one folder below the real working folder.
workdir=${3:-$root/build/equiv_netlists}
mkdir -p "$workdir"
workdir=$(cd "$workdir" && pwd -P)
rm -rf "$workdir/inputs"
rm -f "$workdir"/job.yaml "$workdir"/eqcheck.log "$workdir"/eqcheck.out "$workdir"/report.json
mkdir -p "$workdir/inputs/golden" "$workdir/inputs/candidate"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$root/design.json")
clocks=$(python3 -c 'import json, sys; print(", ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' \
    "$root/design.json")
cp "$(realpath "$golden")" "$workdir/inputs/golden/$top.v"
cp "$(realpath "$candidate")" "$workdir/inputs/candidate/$top.v"

threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-300}
equivalence=${EQUIVALENCE:-eqcheck --config}
libs=${LIBS_SS:-$(cd "$root" && make -s --no-print-directory -f flow/config.mk \
    --eval 'print-libs: ; @echo $(LIBS_SS)' print-libs)}
if [ -z "$libs" ]; then
    echo "equiv: no Liberty files (LIBS_SS)"
    exit 1
fi
lib_list=()
for lib in $libs; do
    lib_list+=("'$(realpath "$lib")'")
done

# Both netlists come from one layout, so every register must pair by name and
# the test inputs stay free. Two clocks need the pulse guard off.
cat > "$workdir/job.yaml" <<EOF
input_paths: ['inputs/golden/$top.v', 'inputs/candidate/$top.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(IFS=,; echo "${lib_list[*]}" | sed 's/,/, /g')]
registers: paired
clock: [$clocks]
control_rule: off
threads: $threads
budget_wall_s: $wall
log_file: 'eqcheck.log'
report_json: 'report.json'
EOF

echo "equiv: $candidate against $golden, registers paired, clocks $clocks, $threads threads"
start=$(date +%s)
status=0
(cd "$workdir" && timeout --kill-after=30 $((wall + 120)) $equivalence job.yaml) > "$workdir/eqcheck.out" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict:' "$workdir/eqcheck.out" | tail -n 1 | sed 's/^.*\] //' || true
echo "equiv: checker exit $status after $seconds s, log $workdir/eqcheck.log"
case $status in
    0) passed=1 ;;
    1) echo "equiv: the netlists differ" ;;
    2) echo "equiv: no answer, which is no pass" ;;
    124|137) echo "equiv: timed out" ;;
    *) echo "equiv: the check could not run" ;;
esac
[ "$passed" -eq 1 ]
