#!/bin/sh
# Clone-list check on its bad inputs and on the committed list
# Run from the project's root, with the final netlist as the argument.

netlist=${1:-build/final/bts.v}
status=0

expect_fail() {
    list=$1
    text=$2
    output=$(python3 scripts/check_clones.py "$list" "$netlist")
    code=$?
    if [ $code -eq 1 ] && printf '%s\n' "$output" | grep -q "$text"; then
        echo "ok: $list fails ($(printf '%s\n' "$output" | tail -n 1))"
    else
        echo "FAIL: $list gave exit code $code without \"$text\""
        printf '%s\n' "$output" | tail -n 3
        status=1
    fi
}

expect_fail tests/clones/pending.csv "has a placeholder for its placed path"
expect_fail tests/clones/no_slack.csv "gives no slack in ps"

if python3 scripts/check_clones.py doc/clones.csv "$netlist"; then
    echo "ok: doc/clones.csv passes"
else
    status=1
fi

exit $status
