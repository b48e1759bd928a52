{
  "top": "sabine_corr",
  "files": [
    "rtl/corr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_bank.sv",
    "rtl/quad_accumulator.sv",
    "rtl/quad_code_store.sv",
    "rtl/quad_config.sv",
    "rtl/quad_flush.sv",
    "rtl/quad_ingress.sv",
    "rtl/quad_issue.sv",
    "rtl/quad_pipeline.sv",
    "rtl/quad_window.sv",
    "rtl/quad_zone_table.sv",
    "rtl/corr_quad.sv",
    "rtl/top_bank_arbiter.sv",
    "rtl/top_bank_pipe.sv",
    "rtl/top_cfg_arbiter.sv",
    "rtl/top_link_entry.sv",
    "rtl/top_peak_tracker.sv",
    "rtl/top_readout_fifo.sv",
    "rtl/top_readout_skid.sv",
    "rtl/top_registers.sv",
    "rtl/top_return.sv",
    "rtl/top_sequencer.sv",
    "rtl/sabine_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sabine_corr_tb",
    "files": [
      "tb/corr_score_pkg.sv",
      "tb/sabine_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=wrap +seed=3",
      "+test=overflow +seed=4",
      "+test=reset +seed=5",
      "+test=registers +seed=6",
      "+test=enable +seed=11",
      "+test=short +seed=7",
      "+test=dark +seed=8",
      "+test=collide +seed=9",
      "+test=vectors +seed=10",
      "+test=order +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sabine_corr.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "corr_quad"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/sabine_corr/config.mk",
    "sdc": [
      "constraints/sabine_corr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_photons_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}