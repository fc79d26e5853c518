#!/usr/bin/env bash
# Scan shift simulation through every chain of the routed netlist
set -euo pipefail

usage() {
    echo "usage: $0 [--break N | --break-enable N] [NETLIST] [OUTDIR]" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tools/scan_shift
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=4
fault=""
fault_chain=""

while [ $# -gt 0 ]; do
    case "$1" in
        --break) fault=scan-in; fault_chain=${2:-}; shift 2 || usage ;;
        --break-enable) fault=enable; fault_chain=${2:-}; shift 2 || usage ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) break ;;
    esac
done
if [ -n "$fault" ] && ! [[ "$fault_chain" =~ ^[0-9]+$ ]]; then
    usage
fi

netlist=${1:-$root/build/final/bts.v}
outdir=${2:-$root/build/scan_shift}
mkdir -p "$outdir/work"
outdir=$(cd "$outdir" && pwd)
work=$outdir/work
report=$outdir/scan_shift.rpt
rm -f "$report"

fail() {
    printf '%s\nSCAN SHIFT FAIL\n' "$1" | tee "$report"
    exit 1
}

for needed in "$netlist" "$root/flow/config.mk" "$kit" "$root/tb/models"; do
    [ -e "$needed" ] || fail "missing: $needed"
done
command -v poppy > /dev/null || fail "missing: the simulator (poppy) is not on PATH"

# Snapshot the netlist, since the next layout rewrites it in place.
cp "$netlist" "$work/netlist.v"
source_netlist=$netlist

if [ -n "$fault" ]; then
    timeout 300 python3 "$here/chains.py" break "$work/netlist.v" --chain "$fault_chain" --kind "$fault" \
        --config "$root/flow/config.mk" --kit "$kit" --models "$root/tb/models" --out "$work/broken.v" \
        || fail "could not write the broken netlist"
    mv "$work/broken.v" "$work/netlist.v"
    source_netlist="$netlist (chain $fault_chain broken on purpose)"
fi

# chain trace
start=$SECONDS
timeout 300 python3 "$here/chains.py" trace "$work/netlist.v" --config "$root/flow/config.mk" \
    --kit "$kit" --models "$root/tb/models" --work "$work" > "$work/trace.log" 2>&1 \
    || fail "$(tail -n 1 "$work/trace.log")"
trace_seconds=$((SECONDS - start))

# shift simulation
start=$SECONDS
status=0
(cd "$work" && timeout 900 poppy sim --threads "$threads" --build-threads "$threads" -nospecify \
    --timescale 1ns/1ps -f "$work/files.f" --top scan_shift_tb) > "$work/sim.log" 2>&1 || status=$?
sim_seconds=$((SECONDS - start))
if [ "$status" -eq 124 ]; then
    echo "the simulator timed out after 900 s" >> "$work/sim.log"
fi

python3 "$here/chains.py" report --chains "$work/chains.json" --log "$work/sim.log" --sim-status "$status" \
    --note "netlist: $source_netlist" \
    --note "trace ${trace_seconds} s, simulation ${sim_seconds} s (simulator log $work/sim.log)" \
    --out "$report"
