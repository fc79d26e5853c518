#!/bin/bash
# FMA and reciprocal unit testbenches, in both simulators
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FPU_BUILD_DIR:-$(mktemp -d)}
mkdir -p "$build"
passed=0
failed=0

record() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# a run passes only on its own verdict lines
bench_ok() {
    grep -q '^BENCH PASS$' "$1" && ! grep -q '^BENCH FAIL$' "$1" && grep -q '^[1-9][0-9]* passed, 0 failed$' "$1"
}

# vectors must match the model
if python3 "$root/tests/unit/gen_fpu_vectors.py" "$build/vectors" > "$build/gen.log" 2>&1 \
    && cmp -s "$build/vectors/fma.hex" "$root/tests/cases/fpu/fma.hex" \
    && cmp -s "$build/vectors/rcp.hex" "$root/tests/cases/fpu/rcp.hex"; then
    record 0 "vectors up to date"
else
    record 1 "vectors up to date (run tests/unit/gen_fpu_vectors.py)"
fi

for unit in fma rcp; do
    bench="$root/tests/unit/${unit}_tb.sv"
    rtl="$root/rtl/bts_${unit}.v"
    vectors="$root/tests/cases/fpu/${unit}.hex"

    log="$build/${unit}_poppy.log"
    (cd "$build" && poppy sim "$bench" "$rtl" --top "${unit}_tb" "+vectors=$vectors") > "$log" 2>&1
    status=$?
    grep -E 'passed|mismatch' "$log" | tail -n 4
    bench_ok "$log" && [ $status -eq 0 ]
    record $? "$unit bench in Poppy"

    log="$build/${unit}_verilator.log"
    model="$build/verilator_${unit}"
    rm -rf "$model"
    if verilator --binary --timing -j 3 -Wno-fatal --top-module "${unit}_tb" -Mdir "$model" "$bench" "$rtl" \
        > "$build/${unit}_verilator_build.log" 2>&1; then
        # the reciprocal also sweeps every significand here, where it takes seconds
        sweep=""
        if [ "$unit" = rcp ]; then
            sweep="+sweep"
        fi
        "$model/V${unit}_tb" "+vectors=$vectors" $sweep > "$log" 2>&1
        status=$?
        grep -E 'passed|mismatch' "$log" | tail -n 4
        bench_ok "$log" && [ $status -eq 0 ]
        record $? "$unit bench in Verilator $sweep"
    else
        tail -n 20 "$build/${unit}_verilator_build.log"
        record 1 "$unit bench in Verilator (build)"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
