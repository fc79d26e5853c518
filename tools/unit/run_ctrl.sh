#!/bin/sh
# Unit testbench of the control units, in the simulator and in Verilator.
# Usage: tools/unit/run_ctrl.sh [BUILD_DIR] [SEED...]   (run from the repository root)
# CTRL_LANES gives the LANES values to run (default "1 2"). CTRL_RTL=DIR takes
# the control units' own files from DIR in place of rtl/.
set -e

build=${1:-build/unit/ctrl}
shift || true
seeds=${*:-1 2}
lanes_list=${CTRL_LANES:-1 2}
case $build in
  /*) ;;
  *) build=$(pwd)/$build ;;
esac

unit=${CTRL_RTL:-rtl}
rtl="tb/models/INVx1_ASAP7_75t_R.v tb/models/AO22x1_ASAP7_75t_R.v
     rtl/bts_sync.v rtl/bts_reset_sync.v $unit/bts_cmd_fifo_wr.v $unit/bts_cmd_fifo_rd.v
     $unit/bts_cmd_port.v $unit/bts_config.v $unit/bts_step_ctrl.v $unit/bts_asm_in.v
     $unit/bts_asm_out.v"
bench=tests/unit/ctrl_tb.sv

for file in $rtl $bench; do
  if [ ! -f "$file" ]; then
    echo "control bench: FAIL ($file not found)"
    exit 1
  fi
done

mkdir -p "$build"
status=0

passed() {
  tail -n 5 "$1" | grep -q "^BENCH PASS" && ! grep -q "^BENCH FAIL" "$1"
}

# Four-state simulator, as tools/tools.mk names it
simulate=${SIMULATE:-$(make -s -f tools/tools.mk --eval 'print-simulate: ; @echo $(SIMULATE)' print-simulate)}
if [ -z "$simulate" ]; then
  echo "simulator: FAIL (no SIMULATE command in tools/tools.mk)"
  exit 1
fi

for lanes in $lanes_list; do
  for seed in $seeds; do
    log="$build/sim_lanes${lanes}_seed$seed.log"
    if $simulate $rtl $bench --top ctrl_tb -G LANES=$lanes +seed=$seed > "$log" 2>&1 && passed "$log"; then
      echo "simulator LANES=$lanes seed $seed: pass"
    else
      echo "simulator LANES=$lanes seed $seed: FAIL (see $log)"
      status=1
    fi
  done

  # Verilator, two-state
  obj="$build/obj_lanes$lanes"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ctrl_tb -GLANES=$lanes \
       -Mdir "$obj" -o ctrl_tb $rtl $bench > "$build/verilator_build_lanes$lanes.log" 2>&1; then
    echo "verilator build LANES=$lanes: FAIL (see $build/verilator_build_lanes$lanes.log)"
    status=1
    continue
  fi
  for seed in $seeds; do
    log="$build/verilator_lanes${lanes}_seed$seed.log"
    if "$obj/ctrl_tb" +seed=$seed > "$log" 2>&1 && passed "$log"; then
      echo "verilator LANES=$lanes seed $seed: pass"
    else
      echo "verilator LANES=$lanes seed $seed: FAIL (see $log)"
      status=1
    fi
  done

  first=$(echo $seeds | cut -d' ' -f1)
  grep "^MEASURE" "$build/verilator_lanes${lanes}_seed$first.log" | sed "s/^MEASURE/MEASURE LANES=$lanes/" || true
done

exit $status
