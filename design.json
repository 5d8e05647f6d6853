{
  "top": "trellis_det",
  "files": [
    "rtl/engine/det_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sync_cell.sv",
    "rtl/engine/sample_store.sv",
    "rtl/engine/apriori_store.sv",
    "rtl/engine/stream_reader.sv",
    "rtl/engine/level_table.sv",
    "rtl/engine/branch_metric.sv",
    "rtl/engine/acs_recursion.sv",
    "rtl/engine/metric_store.sv",
    "rtl/engine/llr_unit.sv",
    "rtl/engine/extrinsic_unit.sv",
    "rtl/engine/reorder_buffer.sv",
    "rtl/engine/engine_ctrl.sv",
    "rtl/engine/det_engine.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/sample_dist.sv",
    "rtl/top/apr_link.sv",
    "rtl/top/ext_link.sv",
    "rtl/top/metric_exchange.sv",
    "rtl/top/iter_sched.sv",
    "rtl/top/reg_port.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/trellis_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trellis_det_tb",
    "files": [
      "tb/trellis_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=3 +case=short",
      "+test=registers +seed=3",
      "+test=core_reset +seed=4",
      "+test=reg_reset +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=markers +seed=8",
      "+test=markers +seed=9 +case=short",
      "+test=full_start +case=short +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/detector.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "det_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trellis_det/config.mk",
    "sdc": [
      "flow/constraints/trellis_det_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
