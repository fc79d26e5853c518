{
  "top": "bts",
  "files": [
    "rtl/bts_sync.v",
    "rtl/bts_reset_sync.v",
    "rtl/bts_clock_gate.v",
    "rtl/bts_sram_256x128.v",
    "rtl/bts_sram_256x64.v",
    "rtl/bts_fma.v",
    "rtl/bts_rcp.v",
    "rtl/bts_lane_rom_fwd.v",
    "rtl/bts_lane_rom_back.v",
    "rtl/bts_lane_rom_schur0.v",
    "rtl/bts_lane_rom_schur1.v",
    "rtl/bts_lane_rom_schur2.v",
    "rtl/bts_lane_regs.v",
    "rtl/bts_lane_operand.v",
    "rtl/bts_lane_mem.v",
    "rtl/bts_lane_out.v",
    "rtl/bts_lane_schur.v",
    "rtl/bts_lane_dense_rom.v",
    "rtl/bts_lane_dense.v",
    "rtl/bts_lane_sched.v",
    "rtl/bts_lane.v",
    "rtl/bts_junction_load.v",
    "rtl/bts_junction_exchange.v",
    "rtl/bts_junction_copy.v",
    "rtl/bts_junction.v",
    "rtl/bts_cmd_fifo_wr.v",
    "rtl/bts_cmd_fifo_rd.v",
    "rtl/bts_cmd_port.v",
    "rtl/bts_config.v",
    "rtl/bts_step_ctrl.v",
    "rtl/bts_asm_in.v",
    "rtl/bts_asm_out.v",
    "rtl/bts.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bts_tb",
    "timescale": "1ns/1ps",
    "files": [
      "tb/bts_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=uneven",
      "+test=junctions",
      "+test=special",
      "+test=stalls +seed=1",
      "+test=small",
      "+test=irregular",
      "+test=errors",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=pivots",
      "+test=pivot_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bts_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
