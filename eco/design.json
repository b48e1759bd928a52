{
  "top": "sabine_corr",
  "files": [
    "build/sabine_corr_eco1/src/rtl/corr_pkg.sv",
    "build/sabine_corr_eco1/src/rtl/clock_gate.sv",
    "build/sabine_corr_eco1/src/rtl/reset_sync.sv",
    "build/sabine_corr_eco1/src/rtl/sram_bank.sv",
    "build/sabine_corr_eco1/src/rtl/quad_accumulator.sv",
    "build/sabine_corr_eco1/src/rtl/quad_code_store.sv",
    "build/sabine_corr_eco1/src/rtl/quad_config.sv",
    "build/sabine_corr_eco1/src/rtl/quad_flush.sv",
    "build/sabine_corr_eco1/src/rtl/quad_ingress.sv",
    "build/sabine_corr_eco1/src/rtl/quad_issue.sv",
    "build/sabine_corr_eco1/src/rtl/quad_pipeline.sv",
    "build/sabine_corr_eco1/src/rtl/quad_window.sv",
    "build/sabine_corr_eco1/src/rtl/quad_zone_table.sv",
    "build/sabine_corr_eco1/src/rtl/corr_quad.sv",
    "build/sabine_corr_eco1/src/rtl/top_bank_arbiter.sv",
    "build/sabine_corr_eco1/src/rtl/top_bank_pipe.sv",
    "build/sabine_corr_eco1/src/rtl/top_cfg_arbiter.sv",
    "build/sabine_corr_eco1/src/rtl/top_link_entry.sv",
    "build/sabine_corr_eco1/src/rtl/top_peak_tracker.sv",
    "build/sabine_corr_eco1/src/rtl/top_readout_fifo.sv",
    "build/sabine_corr_eco1/src/rtl/top_readout_skid.sv",
    "build/sabine_corr_eco1/src/rtl/top_registers.sv",
    "build/sabine_corr_eco1/src/rtl/top_return.sv",
    "build/sabine_corr_eco1/src/rtl/top_sequencer.sv",
    "build/sabine_corr_eco1/src/rtl/sabine_corr.sv"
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
      "build/sabine_corr_eco1/src/tb/corr_score_pkg.sv",
      "build/sabine_corr_eco1/src/tb/sabine_corr_tb.sv"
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
      "+test=collide +seed=9",
      "+test=vectors +seed=10",
      "+test=order +seed=12",
      "+test=hold +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/sabine_corr_eco1/src/model/sabine_corr.py",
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
