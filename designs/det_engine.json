{
  "top": "det_engine",
  "files": [
    "rtl/engine/det_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x256.sv",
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
    "rtl/engine/det_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "det_engine_tb",
    "files": [
      "tb/det_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/engine",
      "tests/cases/engine_probes"
    ],
    "plusargs": [
      "+test=workload +case=nominal",
      "+test=case +case=extremes",
      "+test=case +case=extremes_shift7",
      "+test=case +case=first +verilator+rand+reset+2 +verilator+seed+9",
      "+test=stalls +case=nominal +seed=1",
      "+test=stalls +case=extremes +seed=3 +apriori=bursty",
      "+test=sweep +case=nominal",
      "+test=apriori +case=nominal +seed=2",
      "+test=reuse +seed=4",
      "+test=reset +case=nominal",
      "+test=boundary +leftover=4",
      "+test=late_apriori +case=nominal"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/detector.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/det_engine/config.mk",
    "sdc": [
      "flow/constraints/det_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
