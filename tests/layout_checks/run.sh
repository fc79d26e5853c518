#!/bin/bash
# Bad and good inputs of scripts/check_layout.py: run.sh [BUILD]
set -uo pipefail
cd "$(dirname "$0")/../.."
here=tests/layout_checks
work=$(mktemp -d "${TMPDIR:-/tmp}/layout_checks.XXXXXX")
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# judge NAME EXPECTED OUTPUT STATUS
# Each line of EXPECTED is PASS, "LISTED KEY", "FAIL KEY" for a fault found or
# "FAIL KEY cannot run", and no other check may fail.
judge() {
    local name=$1 expected=$2 output=$3 status=$4 verdict=ok kind key reason
    while read -r kind key reason; do
        case $kind in
            PASS) [ "$status" -eq 0 ] && ! grep -q '^LISTED ' "$output" || verdict=wrong ;;
            LISTED) [ "$status" -eq 0 ] && grep -q "^LISTED  *$key " "$output" || verdict=wrong ;;
            FAIL) [ "$status" -ne 0 ] && grep -q "^FAIL  *$key  *${reason:-}" "$output" || verdict=wrong
                  if [ -z "$reason" ] && grep -q "^FAIL  *$key  *cannot run" "$output"; then verdict=wrong; fi ;;
            *) verdict=wrong ;;
        esac
    done <<< "$expected"
    if [ "$(grep -c '^FAIL  *route_' "$output")" -ne "$(grep -c '^FAIL' <<< "$expected")" ]; then
        verdict=wrong
    fi
    if [ "$verdict" = ok ]; then
        echo "ok      $name: ${expected//$'\n'/, }"
        passed=$((passed + 1))
    else
        echo "WRONG   $name: expected ${expected//$'\n'/, }, got exit $status"
        sed 's/^/        /' "$output"
        failed=$((failed + 1))
    fi
}

# reports
# Each case folder holds the reports that differ from the good set, the line
# it expects in "expect", and the reports it takes away in "delete".
for case in "$here"/reports/*/; do
    name=$(basename "$case")
    folder=$work/reports/$name
    mkdir -p "$folder"
    cp "$here"/reports/good/* "$folder"/
    cp "$case"* "$folder"/
    if [ -f "$folder/delete" ]; then
        (cd "$folder" && xargs rm -f < delete)
    fi
    python3 scripts/check_layout.py --checks "$folder" --drc "$folder/drc.rpt" --pending "$folder/pending" \
        > "$work/$name.out" 2>&1
    status=$?
    judge "reports/$name" "$(cat "$folder/expect")" "$work/$name.out" $status
done

# database copies
# They need the make environment and LAYOUT, the router command. The untouched
# database must pass each key that a copy is to fail.
if [ $# -gt 0 ]; then
    build=$(cd "$1" && pwd)
    design=${DESIGN:-bts}
    sdc=${SDC:-constraints/func.sdc}
    : "${LAYOUT:?set LAYOUT to the router command, as make does}"
    touch "$work/no_pending"

    checks() {
        local name=$1 database=$2 constraints=$3
        mkdir -p "$work/$name/route"
        ln -s "$database" "$work/$name/route/$design.odb"
        ln -s "$build/route/$design.spef" "$work/$name/route/$design.spef"
        BUILD=$work/$name CHECKS_DIR=$work/$name/checks SDC=$constraints \
            $LAYOUT flow/checks.tcl > "$work/$name/checks.log" 2>&1
        python3 scripts/check_layout.py --checks "$work/$name/checks" --drc "$build/route/drc.rpt" \
            --pending "$work/no_pending" > "$work/$name.out" 2>&1
        return $?
    }

    checks baseline "$build/route/$design.odb" "$sdc"
    for case in "$here"/layout/*; do
        name=$(basename "${case%.*}")
        if ! grep -q "^PASS  *$name " "$work/baseline.out"; then
            echo "WRONG   layout/$name: the routed database does not pass $name, so the copy shows nothing"
            failed=$((failed + 1))
            continue
        fi
        if [[ $case == *.sdc ]]; then
            cat "$sdc" "$case" > "$work/$name.sdc"
            checks "$name" "$build/route/$design.odb" "$work/$name.sdc"
        else
            mkdir -p "$work/$name.edit/route"
            if ! BUILD=$work/$name.edit ROUTED_DB=$build/route/$design.odb \
                $LAYOUT "$case" > "$work/$name.edit.log" 2>&1; then
                echo "WRONG   layout/$name: the copy could not be made"
                tail -5 "$work/$name.edit.log" | sed 's/^/        /'
                failed=$((failed + 1))
                continue
            fi
            checks "$name" "$work/$name.edit/route/$design.odb" "$sdc"
        fi
        status=$?
        if [ "$status" -ne 0 ] && grep -q "^FAIL  *$name " "$work/$name.out" \
            && ! grep -q "^FAIL  *$name  *cannot run" "$work/$name.out"; then
            echo "ok      layout/$name: $(grep "^FAIL  *$name " "$work/$name.out" | cut -c1-160)"
            passed=$((passed + 1))
        else
            echo "WRONG   layout/$name: expected FAIL $name, got exit $status"
            sed 's/^/        /' "$work/$name.out"
            failed=$((failed + 1))
        fi
        rm -rf "$work/$name" "$work/$name.edit"
    done
fi

echo "layout_checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
