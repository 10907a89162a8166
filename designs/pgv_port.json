{
  "top": "pgv_port",
  "files": [
    "rtl/pgv_clock_gate.sv",
    "rtl/pgv_sram_256x64.sv",
    "rtl/pgv_mix_lane.sv",
    "rtl/pgv_csum_fold.sv",
    "rtl/pgv_align.sv",
    "rtl/pgv_window_update.sv",
    "rtl/pgv_window.sv",
    "rtl/pgv_front.sv",
    "rtl/pgv_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ecru_pgv_tb",
    "files": [
      "rtl/pgv_sync.sv",
      "rtl/pgv_slice.sv",
      "rtl/pgv_queue.sv",
      "rtl/pgv_reset.sv",
      "rtl/pgv_cdc.sv",
      "rtl/pgv_ahb.sv",
      "rtl/pgv_cfg_path.sv",
      "rtl/pgv_stats.sv",
      "rtl/pgv_verdict_arb.sv",
      "rtl/ecru_pgv.sv",
      "tb/pgv_tb_pkg.sv",
      "tb/ecru_pgv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/content_vectors.hex",
      "tests/cases/csum_vectors.hex",
      "tests/cases/window_vectors.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=limits",
      "+test=config",
      "+test=resets",
      "+test=resets +seed=6 +short +verilator+rand+reset+2 +verilator+seed+6",
      "+test=limits +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=clear_all +seed=8 +verilator+rand+reset+2 +verilator+seed+8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pgv_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pgv_port.func.sdc"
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
