{
  "top": "mandola",
  "files": [
    "rtl/mandola_pkg.sv",
    "rtl/mandola_clock_gate.sv",
    "rtl/mandola_sync.sv",
    "rtl/mandola_reset_sync.sv",
    "rtl/mandola_ingress.sv",
    "rtl/mandola_hash.sv",
    "rtl/mandola_dispatch.sv",
    "rtl/mandola_head_table.sv",
    "rtl/mandola_loader.sv",
    "rtl/mandola_flags.sv",
    "rtl/mandola_entry_bank.sv",
    "rtl/mandola_context.sv",
    "rtl/mandola_bank_arbiter.sv",
    "rtl/mandola_completion.sv",
    "rtl/mandola_context_array.sv",
    "rtl/mandola_probe_engine.sv",
    "rtl/mandola_row_store.sv",
    "rtl/mandola_continuation_fifo.sv",
    "rtl/mandola_reorder_core.sv",
    "rtl/mandola_reorder_noc.sv",
    "rtl/mandola_egress.sv",
    "rtl/mandola.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_noc",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mandola_tb",
    "files": [
      "tb/mandola_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=nulls_modes",
      "+test=duplicates_overflow",
      "+test=backpressure_commands",
      "+test=banks_order",
      "+test=occupancy",
      "+test=reset_core",
      "+test=reset_noc",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mandola_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mandola/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probe_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}