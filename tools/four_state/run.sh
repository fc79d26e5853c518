#!/bin/bash
# Four-state reset check of bts in Poppy, from a reset start and from unknown reset pins
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FOUR_STATE_BUILD_DIR:-$(mktemp -d)}
rtl_list=${RTL_LIST:-$root/rtl/files.f}
cases=${FOUR_STATE_CASE:-$root/tests/cases/small}
mkdir -p "$build"

# The RTL list names files from the project's root, and Poppy runs in the build folder.
missing=0
: > "$build/files.f"
while read -r file; do
    case "$file" in
        /*) path=$file ;;
        *) path=$root/$file ;;
    esac
    if [ ! -f "$path" ]; then
        echo "missing RTL file $file"
        missing=1
    fi
    echo "$path" >> "$build/files.f"
done < <(sed -e 's|//.*||' -e 's|#.*||' "$rtl_list" | awk 'NF')
if [ ! -s "$build/files.f" ] || [ "$missing" -ne 0 ]; then
    echo "FAIL four_state: the RTL list $rtl_list is incomplete"
    exit 1
fi

passed=0
failed=0
for start in reset unknown; do
    log=$build/reset_x_$start.log
    (cd "$build" && poppy sim --threads 2 --build-threads 2 --seed 1 \
        -f "$build/files.f" -y "$root/tb/models" +libext+.v \
        "$root/tests/unit/reset_x_tb.sv" --top reset_x_tb \
        "+cases=$cases" "+start=$start") > "$log" 2>&1
    status=$?
    grep -E '^ERROR' "$log" | head -n 5
    grep -E '^(start|step|[0-9]+ passed)' "$log"
    if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && grep -q '^[1-9][0-9]* passed, 0 failed$' "$log"; then
        passed=$((passed + 1))
        echo "PASS start $start"
    else
        failed=$((failed + 1))
        echo "FAIL start $start (exit $status, log $log)"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
