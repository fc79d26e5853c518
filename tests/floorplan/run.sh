#!/bin/bash
# Spare cell faults for scripts/check_floorplan.py: run.sh PLACED_DEF [CONFIG]
set -uo pipefail
cd "$(dirname "$0")/../.."
here=tests/floorplan
good=${1:?give a placed DEF with spare cells}
config=${2:-flow/config.mk}
: "${TECH_LEF:?set TECH_LEF, CELL_LEFS and MACRO_LEFS, as make does}"
lefs="$TECH_LEF ${CELL_LEFS:-} ${MACRO_LEFS:-}"
work=$(mktemp -d "${TMPDIR:-/tmp}/floorplan.XXXXXX")
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# judge NAME EXPECTED OUTPUT STATUS
# Each line of EXPECTED is PASS, "FAIL KEY" for a fault found, "FAIL KEY
# cannot run", or "MAY KEY" for a key that the fault can also fail. No other
# check may fail.
judge() {
    local name=$1 expected=$2 output=$3 status=$4 verdict=ok kind key reason allowed=" "
    while read -r kind key reason; do
        case $kind in
            PASS) [ "$status" -eq 0 ] && ! grep -q '^FAIL' "$output" || verdict=wrong ;;
            FAIL) [ "$status" -ne 0 ] && grep -q "^FAIL  *$key  *${reason:-}" "$output" || verdict=wrong
                  if [ -z "$reason" ] && grep -q "^FAIL  *$key  *cannot run" "$output"; then verdict=wrong; fi
                  allowed+="$key " ;;
            MAY) allowed+="$key " ;;
            *) verdict=wrong ;;
        esac
    done <<< "$expected"
    for key in $(awk '/^FAIL/ {print $2}' "$output"); do
        [[ $allowed == *" $key "* ]] || verdict=wrong
    done
    if [ "$verdict" = ok ]; then
        echo "ok      $name: ${expected//$'\n'/, }"
        grep '^FAIL' "$output" | cut -c1-200 | sed 's/^/        /'
        passed=$((passed + 1))
    else
        echo "WRONG   $name: expected ${expected//$'\n'/, }, got exit $status"
        sed 's/^/        /' "$output"
        failed=$((failed + 1))
    fi
}

check() {
    python3 scripts/check_floorplan.py --def "$1" --config "$2" --lefs $lefs > "$3" 2>&1
}

# good layout
check "$good" "$config" "$work/good.out"
judge good PASS "$work/good.out" $?

# settings missing
# Without SPARE_PREFIX the spare flops count as scan flops outside the chains.
awk '/^SPARE_/ {skip = 1} skip {skip = /\\$/; next} {print}' "$config" > "$work/no_spares.mk"
check "$good" "$work/no_spares.mk" "$work/settings_missing.out"
judge settings_missing "FAIL spares cannot run"$'\n'"MAY chains" "$work/settings_missing.out" $?

# damaged copies
# A removed group or an unplaced spare leaves a hole among the registers,
# which the distance check may also see.
while read -r name expected; do
    if ! python3 "$here/damage.py" --def "$good" --config "$config" --lefs $lefs --case "$name" \
        --out "$work/$name.def" > "$work/$name.log" 2>&1; then
        echo "WRONG   $name: the copy could not be made"
        sed 's/^/        /' "$work/$name.log"
        failed=$((failed + 1))
        continue
    fi
    echo "        $name: $(cat "$work/$name.log")"
    check "$work/$name.def" "$config" "$work/$name.out"
    judge "$name" "${expected//;/$'\n'}" "$work/$name.out" $?
    rm -f "$work/$name.def"
done <<'EOF'
group_removed FAIL spare_groups;MAY spare_distance
spare_moved FAIL spare_distance
spare_unplaced FAIL spare_placed;MAY spare_distance
input_untied FAIL spare_ties
output_connected FAIL spare_outputs
clock_cut FAIL spare_clock
EOF

echo "floorplan spares: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
