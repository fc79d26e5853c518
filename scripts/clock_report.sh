#!/usr/bin/env bash
# Clock report of the final layout at SS, TT and FF, one timing session a corner
#
# Usage: scripts/clock_report.sh [OUTDIR]
# OUTDIR defaults to build/clock_report. The netlist, SPEF and constraints come
# from CLOCK_NETLIST, CLOCK_SPEF and SDC, as scripts/clock_report.tcl reads them.

set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=${1:-$build/clock_report}
timer=${CLOCK_TIMER:-sta}
threads=${CLOCK_THREADS:-2}
export CLOCK_NETLIST=${CLOCK_NETLIST:-$build/final/bts.v}
export CLOCK_SPEF=${CLOCK_SPEF:-$build/final/bts.spef}
export SDC=${SDC:-constraints/func.sdc}
mkdir -p "$out"
rm -f "$out"/clock_*.rpt "$out"/clock_*.log "$out/summary.txt"

# kit views
# The Makefile exports these lists. Run by hand, they are read from
# flow/config.mk, which needs FLOW_HOME. Only OpenROAD reads the LEF views.
for name in LIBS_SS LIBS_TT LIBS_FF TECH_LEF CELL_LEFS MACRO_LEFS; do
    if [ -z "${!name:-}" ]; then
        value=$(printf 'print: ; @echo $(%s)\n' "$name" | make --no-print-directory -f flow/config.mk -f - print) || value=
        export "$name=$value"
    fi
done

status=0
for corner in SS TT FF; do
    log=$out/clock_$corner.log
    CLOCK_CORNER=$corner CLOCK_REPORT=$out/clock_$corner.rpt \
        timeout 1200 "$timer" -no_init -no_splash -threads "$threads" -exit scripts/clock_report.tcl > "$log" 2>&1
    code=$?
    if [ "$code" -ne 0 ] || ! grep -q '^PASS clock_report' "$log" \
        || ! grep -q '^# end' "$out/clock_$corner.rpt" 2>/dev/null; then
        echo "$corner: $(grep -m 1 '^FAIL clock_report' "$log" || echo "$timer ended with $code")"
        status=1
    fi
done

if [ "$status" -ne 0 ]; then
    echo "CLOCK REPORT FAIL"
    exit 1
fi

# one table for the three corners
{
    printf '%-6s %s\n' corner "$(grep -m 1 '^clock ' "$out/clock_SS.rpt")"
    for corner in SS TT FF; do
        grep -v -e '^#' -e '^clock ' "$out/clock_$corner.rpt" | sed "s/^/$(printf '%-6s ' "$corner")/"
    done
} > "$out/summary.txt"
cat "$out/summary.txt"
echo "CLOCK REPORT PASS"
