#!/usr/bin/env bash
# The project's own checks on the final layout, after `make final`
#
# Each check runs even when an earlier one failed. A failing check is tolerated
# only while signoff/pending lists it under its own key, as sign-off treats its
# own items.

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
design=${DESIGN:-bts}
# CHECK_STEP=NAME checks the database of an ECO step against the RTL of CHECK_RTL_LIST
step=${CHECK_STEP:-final}
rtl_list=${CHECK_RTL_LIST:-rtl/files.f}
# the spare list of the layout, and for a metal-only ECO the spares that it uses
spare_list=${CHECK_SPARE_LIST:-doc/spares.csv}
spares_used=${CHECK_SPARES_USED:-}
final=$build/$step
out=$build/checks
if [ "$step" != final ]; then
    out=$final/checks
fi
mkdir -p "$out"
: > "$out/summary.txt"

unlisted=0

run_check() {
    local key=$1
    shift
    local log=$out/$key.log
    if "$@" > "$log" 2>&1; then
        printf '%-14s PASS    %s\n' "$key" "$(tail -n 1 "$log")" | tee -a "$out/summary.txt"
    elif grep -q "^$key[[:space:]]" signoff/pending; then
        printf '%-14s LISTED  %s\n' "$key" "$(tail -n 1 "$log")" | tee -a "$out/summary.txt"
    else
        printf '%-14s FAIL    %s\n' "$key" "$(tail -n 1 "$log")" | tee -a "$out/summary.txt"
        unlisted=1
    fi
}

stage_slack() {
    STAGE_DEF=$final/$design.def STAGE_SPEF=$final/$design.spef STAGE_REPORT=$out/stage_slack.tsv \
        openroad -no_init -no_splash -exit scripts/stage_slack.tcl || return 1
    python3 scripts/check_stage_slack.py "$out/stage_slack.tsv" --lanes 1
}

run_check slvt python3 scripts/check_slvt.py "$final/$design.v"
run_check fanout python3 scripts/check_fanout.py "$final/$design.v"
run_check clones python3 scripts/check_clones.py doc/clones.csv "$final/$design.v"
run_check spare_list python3 scripts/spare_list.py --def "$final/$design.def" --check "$spare_list"
run_check stage_slack stage_slack
# The floorplan targets hold the flow's routed design. A metal-only ECO keeps
# every cell, so its own DEF is held to them, with the spares that it uses
# excused from the tie and output checks.
if [ -n "$spares_used" ]; then
    run_check floorplan python3 scripts/check_floorplan.py --def "$final/$design.def" --config flow/config.mk \
        --lefs $TECH_LEF $CELL_LEFS $MACRO_LEFS --used "$spares_used"
else
    run_check floorplan python3 scripts/check_floorplan.py --def "$build/route/$design.def" --config flow/config.mk \
        --lefs $TECH_LEF $CELL_LEFS $MACRO_LEFS
fi
run_check schedule python3 model/junction_schedule.py
run_check power_sources python3 scripts/power_sources.py --def "$final/$design.def" --check signoff/bts_power.toml
run_check four_state env RTL_LIST="$rtl_list" tools/four_state/run.sh
run_check scan_shift env SCAN_SPARES_USED="$spares_used" tools/scan_shift/run.sh "$final/$design.v" "$out/scan_shift"

# the 10 ps setup margin of the paths that an ECO made
if [ -f "$final/patch/patch.rpt" ]; then
    map_report=
    [ -f "$final/map/map.rpt" ] && map_report=$final/map/map.rpt
    run_check eco_paths env ECO_DEF="$final/$design.def" ECO_SPEF="$final/$design.spef" \
        ECO_PATCH_REPORT="$final/patch/patch.rpt" ECO_MAP_REPORT="$map_report" ECO_MARGIN_PS=10 \
        openroad -no_init -no_splash -exit scripts/eco_paths.tcl
fi

if [ "$unlisted" -ne 0 ]; then
    echo "CHECKS FAIL: a check failed that signoff/pending does not list"
    exit 1
fi
echo "CHECKS PASS (or listed in signoff/pending)"
