{
  "top": "warthog_imc",
  "files": [
    "rtl/imc_sync.sv",
    "rtl/imc_clock_gate.sv",
    "rtl/imc_sram_256x64.sv",
    "rtl/imc_mbist_collar.sv",
    "rtl/imc_lane_input.sv",
    "rtl/imc_booth_multiplier.sv",
    "rtl/imc_wl_fir.sv",
    "rtl/imc_correlator.sv",
    "rtl/imc_tap_store.sv",
    "rtl/imc_lane.sv",
    "rtl/imc_reset_sync.sv",
    "rtl/imc_adc_capture.sv",
    "rtl/imc_reassembly.sv",
    "rtl/imc_tune.sv",
    "rtl/imc_avg_store.sv",
    "rtl/imc_combiner.sv",
    "rtl/imc_ahb_slave.sv",
    "rtl/imc_cdc_bridge.sv",
    "rtl/imc_regs.sv",
    "rtl/imc_mbist_ctrl.sv",
    "rtl/warthog_imc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "warthog_imc_tb",
    "files": [
      "tb/warthog_imc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=adapt_tone",
      "+test=fir_edges",
      "+test=window_k12",
      "+test=small_signal",
      "+test=tune_storm",
      "+test=slots",
      "+test=bist",
      "+test=resets",
      "+test=edges",
      "+test=commits",
      "+test=pend_states"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/imc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "imc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/warthog_imc/config.mk",
    "sdc": [
      "constraints/warthog_imc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
