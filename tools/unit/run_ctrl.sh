#!/bin/sh
# Unit testbench of the control units, in the simulator and in Verilator.
# Usage: tests/unit/run_ctrl.sh [BUILD_DIR] [SEED...]   (run from the repository root)
set -e

build=${1:-build/unit/ctrl}
shift || true
seeds=${*:-1 2}
case $build in
  /*) ;;
  *) build=$(pwd)/$build ;;
esac

rtl="rtl/bts_sync.v rtl/bts_reset_sync.v rtl/bts_cmd_fifo_wr.v rtl/bts_cmd_fifo_rd.v
     rtl/bts_cmd_port.v rtl/bts_config.v rtl/bts_step_ctrl.v rtl/bts_asm_in.v rtl/bts_asm_out.v"
bench=tests/unit/ctrl_tb.sv

mkdir -p "$build"
status=0

# Four-state simulator, as tools/tools.mk names it
simulate=${SIMULATE:-$(make -s -f tools/tools.mk --eval 'print-simulate: ; @echo $(SIMULATE)' print-simulate)}
if [ -z "$simulate" ]; then
  echo "simulator: FAIL (no SIMULATE command in tools/tools.mk)"
  exit 1
fi
for seed in $seeds; do
  log="$build/sim_seed$seed.log"
  if $simulate $rtl $bench --top ctrl_tb +seed=$seed > "$log" 2>&1 \
     && tail -n 5 "$log" | grep -q "^BENCH PASS"; then
    echo "simulator seed $seed: pass"
  else
    echo "simulator seed $seed: FAIL (see $log)"
    status=1
  fi
done

# Verilator, two-state
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ctrl_tb \
  -Mdir "$build/obj" -o ctrl_tb $rtl $bench > "$build/verilator_build.log" 2>&1 || {
  echo "verilator build: FAIL (see $build/verilator_build.log)"
  exit 1
}
for seed in $seeds; do
  log="$build/verilator_seed$seed.log"
  if "$build/obj/ctrl_tb" +seed=$seed > "$log" 2>&1 && tail -n 5 "$log" | grep -q "^BENCH PASS"; then
    echo "verilator seed $seed: pass"
  else
    echo "verilator seed $seed: FAIL (see $log)"
    status=1
  fi
done

grep "^MEASURE" "$build/verilator_seed$(echo $seeds | cut -d' ' -f1).log" || true
exit $status
