#!/bin/bash
# Equivalence of the last layout netlist of bts with the RTL, in eqcheck
# Usage: tools/equiv/run.sh [NETLIST [WORKDIR]]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd -P)
here=$root/tools/equiv
passed=0
trap '[ "$passed" -eq 1 ] && echo "EQUIV PASS" || echo "EQUIV FAIL"' EXIT

# netlist and working folder
netlist=${1:-}
if [ -z "$netlist" ]; then
    if [ -f "$root/build/route/bts.v" ]; then
        netlist=$root/build/route/bts.v
    else
        netlist=$root/build/final/bts.v
    fi
fi
if [ ! -s "$netlist" ]; then
    echo "equiv: no netlist at $netlist"
    exit 1
fi
if [ -z "${1:-}" ] && [ "$netlist" -ot "$root/build/route/bts.odb" ]; then
    echo "equiv: $netlist is older than the routed database (make final writes it)"
    exit 1
fi
netlist=$(realpath "$netlist")

# The checker refuses paths through a link, so everything it reads is named
# by its real path, and its inputs lie one folder below the working folder.
workdir=${2:-$root/build/equiv}
mkdir -p "$workdir"
workdir=$(cd "$workdir" && pwd -P)
inputs=$workdir/inputs
rm -rf "$inputs"
rm -f "$workdir"/job.yaml "$workdir"/eqcheck.log "$workdir"/eqcheck.out "$workdir"/report.json "$workdir"/reference.log
mkdir -p "$inputs"

threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-300}
scan_outputs=${EQUIV_SCAN_OUTPUTS:-scan_out}
equivalence=${EQUIVALENCE:-eqcheck --config}

# design facts
design_field() {
    python3 -c "import json, sys; design = json.load(open(sys.argv[1])); $1" "$root/design.json"
}
top=$(design_field 'print(design["top"])')
clocks=$(design_field 'print(", ".join(clock["port"] for clock in design["clocks"]))')
macros=$(design_field 'print(" ".join(design["macros"]))')
rtl_list=${EQUIV_RTL_LIST:-rtl/files.f}
rtl=$(cd "$root" && sed -e 's|//.*||' -e 's|#.*||' "$rtl_list" | awk 'NF {print "'"$root"'/" $1}')
for file in $rtl; do
    if [ ! -f "$file" ]; then
        echo "equiv: missing RTL file $file"
        exit 1
    fi
done

# slow-corner Liberty, as synthesis reads it
libs=${LIBS_SS:-$(cd "$root" && make -s --no-print-directory -f flow/config.mk \
    --eval 'print-libs: ; @echo $(LIBS_SS)' print-libs)}
if [ -z "$libs" ]; then
    echo "equiv: no Liberty files (LIBS_SS)"
    exit 1
fi
lib_args=()
lib_list=()
for lib in $libs; do
    lib=$(realpath "$lib")
    lib_args+=(--lib "$lib")
    lib_list+=("'$lib'")
done
box_args=()
for macro in $macros; do
    box_args+=(--blackbox "$macro")
done

# reference
# The RTL ties scan_out low and the chains are stitched in layout, so the scan
# outputs leave both the reference and the netlist copy.
remove_args=()
for port in $scan_outputs; do
    remove_args+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" "${remove_args[@]}" \
    --findings "$inputs/ref.findings" -o "$inputs/ref.v" $rtl > "$workdir/reference.log" 2>&1 || {
    tail -20 "$workdir/reference.log"
    echo "equiv: the reference could not be written"
    exit 1
}

port_args=()
for port in $scan_outputs; do
    port_args+=(--port "$port")
done
python3 "$here/drop_ports.py" "$netlist" "$inputs/$top.v" --top "$top" "${port_args[@]}"

# Reads past the end of an array are x in the RTL and any value in gates.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$inputs/ref.findings"; then
    golden_x=dont_care
fi

# synthesis stages guide the search, and are not trusted
stages=${EQUIV_STAGES:-$root/build/synth/stages}
hints=""
if [ -d "$stages" ]; then
    hints="hints: ['$(realpath "$stages")']"
else
    echo "equiv: no synthesis stages at $stages, proving without hints"
fi

# job
# test_mode swaps each reset synchronizer for its raw pin, so a change of it
# can pulse the clears. Both test inputs are held at 0 to prove the functional
# mode, and the scan shift simulation covers the test mode.
cat > "$workdir/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/$top.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(IFS=,; echo "${lib_list[*]}" | sed 's/,/, /g')]
mode: replace
coarse_cells: true
golden_x: $golden_x
clock: [$clocks]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $threads
budget_wall_s: $wall
log_file: 'eqcheck.log'
report_json: 'report.json'
EOF
if [ -n "$hints" ]; then
    echo "$hints" >> "$workdir/job.yaml"
fi

# proof
echo "equiv: $netlist against $top RTL, clocks $clocks, golden_x $golden_x, $threads threads"
start=$(date +%s)
status=0
(cd "$workdir" && timeout --kill-after=30 $((wall + 120)) $equivalence job.yaml) > "$workdir/eqcheck.out" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -ne 0 ]; then
    grep -h 'diagnosis:' "$workdir/eqcheck.out" | head -n 8 | sed 's/^.*\] //' || true
fi
grep -h 'Verdict:' "$workdir/eqcheck.out" | tail -n 1 | sed 's/^.*\] //' || true
echo "equiv: checker exit $status after $seconds s, log $workdir/eqcheck.log"
case $status in
    0) passed=1 ;;
    1) echo "equiv: the netlist differs from the RTL" ;;
    2) echo "equiv: no answer, which is no pass" ;;
    124|137) echo "equiv: timed out" ;;
    *) echo "equiv: the check could not run" ;;
esac
[ "$passed" -eq 1 ]
