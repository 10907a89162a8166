{
  "top": "ecru_pgv",
  "files": [
    "build/eco/src/rtl/pgv_clock_gate.sv",
    "build/eco/src/rtl/pgv_sram_256x64.sv",
    "build/eco/src/rtl/pgv_mix_lane.sv",
    "build/eco/src/rtl/pgv_csum_fold.sv",
    "build/eco/src/rtl/pgv_align.sv",
    "build/eco/src/rtl/pgv_window_update.sv",
    "build/eco/src/rtl/pgv_window.sv",
    "build/eco/src/rtl/pgv_front.sv",
    "build/eco/src/rtl/pgv_port.sv",
    "build/eco/src/rtl/pgv_sync.sv",
    "build/eco/src/rtl/pgv_slice.sv",
    "build/eco/src/rtl/pgv_queue.sv",
    "build/eco/src/rtl/pgv_reset.sv",
    "build/eco/src/rtl/pgv_cdc.sv",
    "build/eco/src/rtl/pgv_ahb.sv",
    "build/eco/src/rtl/pgv_cfg_path.sv",
    "build/eco/src/rtl/pgv_stats.sv",
    "build/eco/src/rtl/pgv_verdict_arb.sv",
    "build/eco/src/rtl/ecru_pgv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ecru_pgv_tb",
    "files": [
      "build/eco/src/tb/pgv_tb_pkg.sv",
      "build/eco/src/tb/ecru_pgv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/content_vectors.hex",
      "tests/cases/csum_vectors.hex",
      "tests/cases/window_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=limits",
      "+test=config",
      "+test=resets",
      "+test=resets +seed=6 +short +verilator+rand+reset+2 +verilator+seed+6",
      "+test=limits +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=clear_all +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=privilege +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/pgv_model.py",
  "macros": [
    "fakeram_256x64",
    "pgv_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ecru_pgv.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
