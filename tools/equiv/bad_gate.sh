#!/bin/bash
# The equivalence run must fail on a netlist with one AND2 turned into an OR2
# Usage: tools/equiv/bad_gate.sh [NETLIST [WORKDIR]]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd -P)
netlist=${1:-$root/build/final/bts.v}
workdir=${2:-$root/build/equiv_bad}
mkdir -p "$workdir/netlist"
workdir=$(cd "$workdir" && pwd -P)

python3 "$root/tools/equiv/mutate.py" "$netlist" "$workdir/netlist/bts.v"

status=0
"$root/tools/equiv/run.sh" "$workdir/netlist/bts.v" "$workdir/run" | tee "$workdir/run.out" || status=$?

# A difference may end as no answer (exit 2) under free registers, but a job,
# library or netlist that the checker refused (3 to 5) proves nothing.
if [ "$status" -ne 0 ] && grep -qE '^equiv: checker exit [12] ' "$workdir/run.out" \
        && [ "$(tail -n 1 "$workdir/run.out")" = "EQUIV FAIL" ]; then
    echo "BAD GATE CAUGHT"
else
    echo "BAD GATE MISSED"
    exit 1
fi
